rtl/tae_pkg.sv
rtl/lynden_tae.sv
rtl/tae_alu.sv
rtl/tae_cache.sv
rtl/tae_clock_gate.sv
rtl/tae_clock_mux.sv
rtl/tae_counter.sv
rtl/tae_counter_bank.sv
rtl/tae_crossing.sv
rtl/tae_event.sv
rtl/tae_ingress.sv
rtl/tae_lane.sv
rtl/tae_regfile_128x64.sv
rtl/tae_release_queue.sv
rtl/tae_reset.sv
rtl/tae_response.sv
rtl/tae_response_fifo.sv
rtl/tae_ring.sv
rtl/tae_scoreboard.sv
rtl/tae_sram_256x128.sv
rtl/tae_sram_256x64.sv
rtl/tae_sync.sv
rtl/tae_reset_sync.sv
rtl/tae_trigger.sv
rtl/tae_write_queue.sv
