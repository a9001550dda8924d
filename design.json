{
 "top": "lynden_tae",
 "files": [
  "rtl/tae_pkg.sv",
  "rtl/lynden_tae.sv",
  "rtl/tae_alu.sv",
  "rtl/tae_cache.sv",
  "rtl/tae_clock_gate.sv",
  "rtl/tae_clock_mux.sv",
  "rtl/tae_counter.sv",
  "rtl/tae_counter_bank.sv",
  "rtl/tae_crossing.sv",
  "rtl/tae_event.sv",
  "rtl/tae_ingress.sv",
  "rtl/tae_lane.sv",
  "rtl/tae_regfile_128x64.sv",
  "rtl/tae_release_queue.sv",
  "rtl/tae_reset.sv",
  "rtl/tae_response.sv",
  "rtl/tae_response_fifo.sv",
  "rtl/tae_ring.sv",
  "rtl/tae_scoreboard.sv",
  "rtl/tae_sram_256x128.sv",
  "rtl/tae_sram_256x64.sv",
  "rtl/tae_sync.sv",
  "rtl/tae_reset_sync.sv",
  "rtl/tae_trigger.sv",
  "rtl/tae_write_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tae_tb",
  "files": [
   "tb/tae_tb_pkg.sv",
   "tb/tae_tb_source.sv",
   "tb/tae_tb_host.sv",
   "tb/tae_tb_ring.sv",
   "tb/tae_tb_checker.sv",
   "tb/tae_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=rates",
   "+test=chain",
   "+test=atomics",
   "+test=counters",
   "+test=misses",
   "+test=backpressure",
   "+test=ring",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/model/tae_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/lynden_tae.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}