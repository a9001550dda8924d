include = "signoff/lynden_tae.limits.toml"
name = "lynden_tae-eco2"
design = "$eco2/design.json"

# The timing audit of 300,000 instances did not finish in the default hour
patience = 3

# Opcode 11, made in the metal layers on the ECO layout.
# -D eco2=FOLDER judges another run's.
[vars]
eco2 = "build/eco2"
start = "build/eco/flow"

[files]
synth = "$eco2/synth/lynden_tae.v"
def = "$eco2/flow/12_final.def"
gds = "$eco2/flow/lynden_tae.gds"

[frozen]
start = "$start/12_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Bounds of the rerouted nets, derived in the specification's section on
# opcode 11 in the metal layers
[[goal]]
figure = "nets_rerouted"
min = 47
max = 57

# The change keeps every pin and clock, so its hand-off files equal the
# committed ones
[[rebuilt]]
committed = "constraints/handoff/lynden_tae.pins.csv"
built = "$eco2/handoff/committed/lynden_tae.pins.csv"

[[rebuilt]]
committed = "constraints/handoff/lynden_tae.top.sdc"
built = "$eco2/handoff/committed/lynden_tae.top.sdc"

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
reason = "the ingress answers opcodes 12 to 15 with status 1, so only the twelve defined opcodes reach a lane"

[[coverage.exclude]]
module = "tae_cache"
text = ["default: engine_state <= ENGINE_IDLE;"]
reason = "the north engine leaves reset idle and only ever loads its five named states"

[[coverage.exclude]]
module = "tae_scoreboard"
text = ["default: state[e] <= ENTRY_READY;"]
reason = "the cache codes every lookup outcome as one of the five named outcomes"
