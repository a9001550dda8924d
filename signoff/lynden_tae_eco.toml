include = "signoff/lynden_tae.limits.toml"
name = "lynden_tae-eco"
design = "$eco/design.json"

# The timing audit of 300,000 instances did not finish in the default hour
patience = 3

# The saturating fetch-add, made as a change of the signed-off layout.
# -D eco=FOLDER judges another run's.
[vars]
eco = "build/eco"
start = "build/flow"

[files]
synth = "$eco/synth/lynden_tae.v"
def = "$eco/flow/12_final.def"
gds = "$eco/flow/lynden_tae.gds"

[frozen]
start = "$start/12_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# except: written by eco/frozen_except.py from the ECO's removed cells; do not edit by hand
except = ["_133407_", "_133406_", "_133405_", "_133404_", "_133403_", "_133402_", "_133297_", "_133296_",
          "rebuffer2495", "_133295_", "_133294_", "_133166_", "rebuffer1460", "rebuffer1459", "_133293_",
          "_133292_", "rebuffer2494", "_133164_", "_122450_", "_133124_", "hold17495", "_133123_",
          "rebuffer1610", "_122449_"]
reason = "the ingress decode of opcode 10 is rebuilt from the patched netlist, and these gates of the frozen decode and their buffers were left without loads and swept"

# Bounds of the change, derived in the specification's ECO plan
[[goal]]
figure = "cells_added"
min = 272
max = 400

[[goal]]
figure = "nets_rerouted"
min = 540
max = 800

# The change keeps every pin and clock, so its hand-off files equal the
# committed ones
[[rebuilt]]
committed = "constraints/handoff/lynden_tae.pins.csv"
built = "$eco/handoff/committed/lynden_tae.pins.csv"

[[rebuilt]]
committed = "constraints/handoff/lynden_tae.top.sdc"
built = "$eco/handoff/committed/lynden_tae.top.sdc"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lynden_tae.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lynden_tae.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# Structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the ring clock tree to the core clock tree"

[[allow]]
what = "unread_input"
names = ["cmd_data[246]", "cmd_data[247]", "cmd_data[248]", "cmd_data[249]", "cmd_data[250]",
         "cmd_data[251]", "cmd_data[252]", "cmd_data[253]", "cmd_data[254]", "cmd_data[255]"]
reason = "bits 255 to 246 of the command word are reserved and ignored (interface specification, command format)"

[[allow]]
what = "constant_output"
names = ["rsp0_data[87]", "rsp0_data[88]", "rsp0_data[89]", "rsp0_data[90]", "rsp0_data[91]", "rsp0_data[92]", "rsp0_data[93]", "rsp0_data[94]", "rsp0_data[95]",
         "rsp1_data[84]", "rsp1_data[85]", "rsp1_data[86]", "rsp1_data[87]", "rsp1_data[88]", "rsp1_data[89]", "rsp1_data[90]", "rsp1_data[91]", "rsp1_data[92]", "rsp1_data[93]", "rsp1_data[94]", "rsp1_data[95]"]
reason = "bits 95 to 88 of a response are reserved and zero, bit 87 names the stream (0 on rsp0, 1 on rsp1), and rsp1 carries only released atomics, whose status is always 0 (interface specification, response format)"

# Crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage1"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_in_core_sync.stage1", "u_reset.u_ring_sync.stage1"]
modes = ["func"]
reason = "the ring reset pin is asynchronous; it enters the ring domain through a synchronizer, and the core through another, which tells a power-on reset apart"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_reset.u_power_on_sync.stage1", "u_reset.u_power_on_sync.stage2"]
modes = ["func"]
reason = "while both reset pins are low (a power-on reset) they clear the power-on synchronizer at once through its flops' asynchronous clear, which closes the core's handshakes before the synchronized core reset acts; it releases through its two stages on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_reset_flag"]
reason = "the core reset, stretched by 16 core_clk edges in a core-domain flop so that the shortest legal reset spans two ring_clk edges, is seen by the ring node through a two-flop synchronizer, which holds the initializing status bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_crossing.acknowledge", "u_ring.u_config_crossing.request",
        "u_ring.u_status_crossing.acknowledge", "u_ring.u_status_crossing.request"]
reason = "request and acknowledge toggles of the configuration and status crossings, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_crossing.held"]
reason = "configuration held in the ring domain while its request toggle crosses; the core takes it only when the synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status_crossing.held"]
reason = "status held in the core domain while its request toggle crosses; the ring node takes it only when the synchronized request differs from its acknowledge"

# Coverage

[[coverage.exclude]]
module = "tae_alu"
text = ["default: new_value = old_value;"]
reason = "the ingress answers opcodes 11 to 15 with status 1, so only the eleven defined opcodes reach a lane"

[[coverage.exclude]]
module = "tae_cache"
text = ["default: engine_state <= ENGINE_IDLE;"]
reason = "the north engine leaves reset idle and only ever loads its five named states"

[[coverage.exclude]]
module = "tae_scoreboard"
text = ["default: state[e] <= ENTRY_READY;"]
reason = "the cache codes every lookup outcome as one of the five named outcomes"
