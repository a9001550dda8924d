// Lynden-TAE triggered atomic executor
module lynden_tae
  import tae_pkg::*;
#(
  parameter int SB_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [255:0] cmd_data,

  input  logic         event_valid,
  output logic         event_ready,
  input  logic [31:0]  event_data,

  output logic         north_req_valid,
  input  logic         north_req_ready,
  output logic         north_req_write,
  output logic [47:0]  north_req_addr,
  output logic [63:0]  north_req_data,
  output logic [6:0]   north_req_id,
  input  logic         north_fill_valid,
  output logic         north_fill_ready,
  input  logic [63:0]  north_fill_data,
  input  logic [6:0]   north_fill_id,

  output logic         rsp0_valid,
  input  logic         rsp0_ready,
  output logic [95:0]  rsp0_data,
  output logic         rsp1_valid,
  input  logic         rsp1_ready,
  output logic [95:0]  rsp1_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  // Clocks and resets
  logic clk;
  logic ring_domain_clk;
  logic rst;
  logic por;
  logic power_on_hold;
  logic ring_rst;

  tae_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk)
  );

  tae_clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (ring_domain_clk)
  );

  tae_reset u_reset (
    .core_clk   (clk),
    .ring_clk   (ring_domain_clk),
    .core_rst_n (core_rst_n),
    .ring_rst_n (ring_rst_n),
    .core_rst   (rst),
    .core_por   (por),
    .core_power_on_hold (power_on_hold),
    .ring_rst   (ring_rst)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Configuration and status
  logic        cfg_release_enable;
  logic        cfg_completion_enable;
  logic        cfg_loaded;
  logic [9:0]  trigger_entries_in_use;
  logic [5:0]  sb_entries_in_use;
  logic        generation;
  logic [31:0] executed_count;
  logic [31:0] miss_count;
  logic [31:0] error_count;
  logic        trigger_init_done;
  logic        counter_init_done;
  logic        cache_init_done;
  logic        initializing;
  logic        port_enable;

  // Open the input ports once every unit has initialized and the configuration has arrived
  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= 1'b0;
    end
    else begin
      port_enable <= trigger_init_done && counter_init_done && cache_init_done && cfg_loaded;
    end
  end

  assign initializing = !port_enable;

  // Close every handshake from the edge at which the synchronized reset rises.
  // The units clear their flops one edge later, so without this a ready or
  // valid flop would still complete a transfer at the reset edge itself.
  // A power-on reset closes them at once, before the synchronized reset has
  // acted on flops that power up in any state.
  logic ports_closed;
  logic ports_open;
  logic north_req_valid_unit;
  logic north_req_ready_unit;
  logic rsp0_valid_unit;
  logic rsp1_valid_unit;

  assign ports_closed    = rst || power_on_hold;
  assign ports_open      = port_enable && !ports_closed;
  assign north_req_valid = north_req_valid_unit && !ports_closed;
  assign rsp0_valid      = rsp0_valid_unit && !ports_closed;
  assign rsp1_valid      = rsp1_valid_unit && !ports_closed;

  // The cache counts fill reads that the host has accepted, so it sees the
  // host's ready only while its request can be seen
  assign north_req_ready_unit = north_req_ready && !power_on_hold;

  // Ingress and event unit
  logic    exec_valid;
  atomic_t exec_atomic;
  logic    exec_ready;
  logic    post_valid;
  atomic_t post_atomic;
  logic [7:0]  post_counter;
  logic [31:0] post_threshold;
  logic    post_ready;
  logic    error_valid;
  error_t  ingress_error;
  logic    error_ready;
  logic        ev_valid;
  logic [7:0]  ev_counter;
  logic [23:0] ev_increment;
  logic        ev_ready;

  tae_ingress u_ingress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .port_enable    (ports_open),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .exec_valid     (exec_valid),
    .exec_atomic    (exec_atomic),
    .exec_ready     (exec_ready),
    .post_valid     (post_valid),
    .post_atomic    (post_atomic),
    .post_counter   (post_counter),
    .post_threshold (post_threshold),
    .post_ready     (post_ready),
    .error_valid    (error_valid),
    .error          (ingress_error),
    .error_ready    (error_ready)
  );

  tae_event u_event (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .port_enable  (ports_open),
    .event_valid  (event_valid),
    .event_ready  (event_ready),
    .event_data   (event_data),
    .ev_valid     (ev_valid),
    .ev_counter   (ev_counter),
    .ev_increment (ev_increment),
    .ev_ready     (ev_ready)
  );

  // Trigger manager and counter unit
  logic    rel_valid;
  atomic_t rel_atomic;
  logic    rel_ready;
  logic    full_valid;
  error_t  full_error;
  logic    full_ready;
  logic [1:0] cpl_valid;
  logic [7:0] cpl_counter0;
  logic [7:0] cpl_counter1;
  logic       cpl_stop;
  logic             start_valid;
  logic [1:0]       start_slot;
  logic [8:0]       start_entry;
  logic             start_due;
  logic [3:0][31:0] slot_count;
  logic             link_valid;
  logic [8:0]       link_from;
  logic [8:0]       link_to;
  logic             append_valid;
  logic [7:0]       append_counter;
  logic [8:0]       append_entry;
  logic [31:0]      append_threshold;
  logic             append_ready;
  logic             done_valid;
  logic [1:0]       done_slot;
  logic             done_empty;
  logic [8:0]       done_entry;
  logic [31:0]      done_threshold;

  tae_trigger u_trigger (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_release_enable (cfg_release_enable),
    .post_valid         (post_valid),
    .post_atomic        (post_atomic),
    .post_counter       (post_counter),
    .post_threshold     (post_threshold),
    .post_ready         (post_ready),
    .rel_valid          (rel_valid),
    .rel_atomic         (rel_atomic),
    .rel_ready          (rel_ready),
    .full_valid         (full_valid),
    .full_error         (full_error),
    .full_ready         (full_ready),
    .entries_in_use     (trigger_entries_in_use),
    .init_done          (trigger_init_done),
    .start_valid        (start_valid),
    .start_slot         (start_slot),
    .start_entry        (start_entry),
    .start_due          (start_due),
    .slot_count         (slot_count),
    .link_valid         (link_valid),
    .link_from          (link_from),
    .link_to            (link_to),
    .append_valid       (append_valid),
    .append_counter     (append_counter),
    .append_entry       (append_entry),
    .append_threshold   (append_threshold),
    .append_ready       (append_ready),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_empty         (done_empty),
    .done_entry         (done_entry),
    .done_threshold     (done_threshold)
  );

  tae_counter u_counter (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ev_valid         (ev_valid),
    .ev_counter       (ev_counter),
    .ev_increment     (ev_increment),
    .ev_ready         (ev_ready),
    .cpl_valid        (cpl_valid),
    .cpl_counter0     (cpl_counter0),
    .cpl_counter1     (cpl_counter1),
    .cpl_stop         (cpl_stop),
    .init_done        (counter_init_done),
    .start_valid      (start_valid),
    .start_slot       (start_slot),
    .start_entry      (start_entry),
    .start_due        (start_due),
    .slot_count       (slot_count),
    .link_valid       (link_valid),
    .link_from        (link_from),
    .link_to          (link_to),
    .append_valid     (append_valid),
    .append_counter   (append_counter),
    .append_entry     (append_entry),
    .append_threshold (append_threshold),
    .append_ready     (append_ready),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .done_empty       (done_empty),
    .done_entry       (done_entry),
    .done_threshold   (done_threshold)
  );

  // Scoreboard, cache and ALU lanes
  logic             result_a_valid;
  result_t          result_a;
  logic             result_b_valid;
  result_t          result_b;
  logic [1:0]       rsp_stop;

  logic             issue_a_valid;
  logic [5:0]       issue_a_entry;
  atomic_t          issue_a_atomic;
  logic             issue_a_source;
  logic             issue_a_dependent;
  logic [5:0]       issue_a_pred;
  logic             issue_a_chain;
  logic             issue_a_chain_peer;
  logic             issue_a_fill;
  logic             issue_b_valid;
  logic [5:0]       issue_b_entry;
  atomic_t          issue_b_atomic;
  logic             issue_b_source;
  logic             issue_b_dependent;
  logic [5:0]       issue_b_pred;
  logic             issue_b_chain;
  logic             issue_b_chain_peer;
  logic             issue_b_fill;
  logic             lookup_a_hit;
  logic [1:0]       lookup_a_bank;
  logic             lookup_a_way;
  logic             lookup_a_bypass_valid;
  logic [63:0]      lookup_a_bypass_data;
  logic             lookup_b_hit;
  logic [1:0]       lookup_b_bank;
  logic             lookup_b_way;
  logic             lookup_b_bypass_valid;
  logic [63:0]      lookup_b_bypass_data;
  logic [7:0][63:0] read_data;
  logic [63:0]      lane_a_new_value;
  logic [63:0]      lane_b_new_value;
  logic             outcome_a_valid;
  logic [5:0]       outcome_a_entry;
  logic [2:0]       outcome_a_code;
  logic             outcome_b_valid;
  logic [5:0]       outcome_b_entry;
  logic [2:0]       outcome_b_code;
  logic             fill_done_valid;
  logic [5:0]       fill_done_entry;
  logic             cache_wake;
  logic [3:0]       bank_stop;

  tae_scoreboard #(
    .SB_DEPTH (SB_DEPTH)
  ) u_scoreboard (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .exec_valid         (exec_valid),
    .exec_atomic        (exec_atomic),
    .exec_ready         (exec_ready),
    .rel_valid          (rel_valid),
    .rel_atomic         (rel_atomic),
    .rel_ready          (rel_ready),
    .rsp_stop           (rsp_stop),
    .cache_init_done    (cache_init_done),
    .bank_stop          (bank_stop),
    .outcome_a_valid    (outcome_a_valid),
    .outcome_a_entry    (outcome_a_entry),
    .outcome_a_code     (outcome_a_code),
    .outcome_b_valid    (outcome_b_valid),
    .outcome_b_entry    (outcome_b_entry),
    .outcome_b_code     (outcome_b_code),
    .fill_done_valid    (fill_done_valid),
    .fill_done_entry    (fill_done_entry),
    .wake               (cache_wake),
    .issue_a_valid      (issue_a_valid),
    .issue_a_entry      (issue_a_entry),
    .issue_a_atomic     (issue_a_atomic),
    .issue_a_source     (issue_a_source),
    .issue_a_dependent  (issue_a_dependent),
    .issue_a_pred       (issue_a_pred),
    .issue_a_chain      (issue_a_chain),
    .issue_a_chain_peer (issue_a_chain_peer),
    .issue_a_fill       (issue_a_fill),
    .issue_b_valid      (issue_b_valid),
    .issue_b_entry      (issue_b_entry),
    .issue_b_atomic     (issue_b_atomic),
    .issue_b_source     (issue_b_source),
    .issue_b_dependent  (issue_b_dependent),
    .issue_b_pred       (issue_b_pred),
    .issue_b_chain      (issue_b_chain),
    .issue_b_chain_peer (issue_b_chain_peer),
    .issue_b_fill       (issue_b_fill),
    .sb_entries_in_use  (sb_entries_in_use)
  );

  tae_cache #(
    .SB_DEPTH (SB_DEPTH)
  ) u_cache (
    .clk                   (clk),
    .rst                   (rst),
    .por                   (por),
    .scan_en               (scan_en),
    .port_enable           (ports_open),
    .issue_a_valid         (issue_a_valid),
    .issue_a_entry         (issue_a_entry),
    .issue_a_addr          (issue_a_atomic.word_addr),
    .issue_a_dependent     (issue_a_dependent),
    .issue_a_pred          (issue_a_pred),
    .issue_a_chain         (issue_a_chain),
    .issue_a_fill          (issue_a_fill),
    .issue_b_valid         (issue_b_valid),
    .issue_b_entry         (issue_b_entry),
    .issue_b_addr          (issue_b_atomic.word_addr),
    .issue_b_dependent     (issue_b_dependent),
    .issue_b_pred          (issue_b_pred),
    .issue_b_chain         (issue_b_chain),
    .issue_b_fill          (issue_b_fill),
    .lookup_a_hit          (lookup_a_hit),
    .lookup_a_bank         (lookup_a_bank),
    .lookup_a_way          (lookup_a_way),
    .lookup_a_bypass_valid (lookup_a_bypass_valid),
    .lookup_a_bypass_data  (lookup_a_bypass_data),
    .lookup_b_hit          (lookup_b_hit),
    .lookup_b_bank         (lookup_b_bank),
    .lookup_b_way          (lookup_b_way),
    .lookup_b_bypass_valid (lookup_b_bypass_valid),
    .lookup_b_bypass_data  (lookup_b_bypass_data),
    .read_data             (read_data),
    .lane_a_new_value      (lane_a_new_value),
    .lane_b_new_value      (lane_b_new_value),
    .outcome_a_valid       (outcome_a_valid),
    .outcome_a_entry       (outcome_a_entry),
    .outcome_a_code        (outcome_a_code),
    .outcome_b_valid       (outcome_b_valid),
    .outcome_b_entry       (outcome_b_entry),
    .outcome_b_code        (outcome_b_code),
    .fill_done_valid       (fill_done_valid),
    .fill_done_entry       (fill_done_entry),
    .wake                  (cache_wake),
    .bank_stop             (bank_stop),
    .north_req_valid       (north_req_valid_unit),
    .north_req_ready       (north_req_ready_unit),
    .north_req_write       (north_req_write),
    .north_req_addr        (north_req_addr),
    .north_req_data        (north_req_data),
    .north_req_id          (north_req_id),
    .north_fill_valid      (north_fill_valid),
    .north_fill_ready      (north_fill_ready),
    .north_fill_data       (north_fill_data),
    .north_fill_id         (north_fill_id),
    .miss_count            (miss_count),
    .generation            (generation),
    .init_done             (cache_init_done)
  );

  tae_lane u_lane_a (
    .clk                      (clk),
    .rst                      (rst),
    .issue_valid              (issue_a_valid),
    .issue_opcode             (issue_a_atomic.opcode),
    .issue_operand            (issue_a_atomic.operand),
    .issue_compare            (issue_a_atomic.compare),
    .issue_tag                (issue_a_atomic.tag),
    .issue_completion_enable  (issue_a_atomic.completion_enable),
    .issue_completion_counter (issue_a_atomic.completion_counter),
    .issue_source             (issue_a_source),
    .issue_chain              (issue_a_chain),
    .issue_chain_peer         (issue_a_chain_peer),
    .lookup_hit               (lookup_a_hit),
    .lookup_bank              (lookup_a_bank),
    .lookup_way               (lookup_a_way),
    .lookup_bypass_valid      (lookup_a_bypass_valid),
    .lookup_bypass_data       (lookup_a_bypass_data),
    .read_data                (read_data),
    .peer_new_value           (lane_b_new_value),
    .result_valid             (result_a_valid),
    .result                   (result_a),
    .new_value                (lane_a_new_value)
  );

  tae_lane u_lane_b (
    .clk                      (clk),
    .rst                      (rst),
    .issue_valid              (issue_b_valid),
    .issue_opcode             (issue_b_atomic.opcode),
    .issue_operand            (issue_b_atomic.operand),
    .issue_compare            (issue_b_atomic.compare),
    .issue_tag                (issue_b_atomic.tag),
    .issue_completion_enable  (issue_b_atomic.completion_enable),
    .issue_completion_counter (issue_b_atomic.completion_counter),
    .issue_source             (issue_b_source),
    .issue_chain              (issue_b_chain),
    .issue_chain_peer         (issue_b_chain_peer),
    .lookup_hit               (lookup_b_hit),
    .lookup_bank              (lookup_b_bank),
    .lookup_way               (lookup_b_way),
    .lookup_bypass_valid      (lookup_b_bypass_valid),
    .lookup_bypass_data       (lookup_b_bypass_data),
    .read_data                (read_data),
    .peer_new_value           (lane_a_new_value),
    .result_valid             (result_b_valid),
    .result                   (result_b),
    .new_value                (lane_b_new_value)
  );

  // Response unit
  tae_response u_response (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .cfg_completion_enable (cfg_completion_enable),
    .result_a_valid        (result_a_valid),
    .result_a              (result_a),
    .result_b_valid        (result_b_valid),
    .result_b              (result_b),
    .error_valid           (error_valid),
    .error                 (ingress_error),
    .error_ready           (error_ready),
    .full_valid            (full_valid),
    .full_error            (full_error),
    .full_ready            (full_ready),
    .rsp_stop              (rsp_stop),
    .rsp0_valid            (rsp0_valid_unit),
    .rsp0_ready            (rsp0_ready),
    .rsp0_data             (rsp0_data),
    .rsp1_valid            (rsp1_valid_unit),
    .rsp1_ready            (rsp1_ready),
    .rsp1_data             (rsp1_data),
    .cpl_valid             (cpl_valid),
    .cpl_counter0          (cpl_counter0),
    .cpl_counter1          (cpl_counter1),
    .cpl_stop              (cpl_stop),
    .executed_count        (executed_count),
    .error_count           (error_count)
  );

  // Register ring node
  tae_ring u_ring (
    .ring_clk               (ring_domain_clk),
    .ring_rst               (ring_rst),
    .ring_in_valid          (ring_in_valid),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_data          (ring_out_data),
    .clk                    (clk),
    .rst                    (rst),
    .por                    (por),
    .cfg_release_enable     (cfg_release_enable),
    .cfg_completion_enable  (cfg_completion_enable),
    .cfg_loaded             (cfg_loaded),
    .trigger_entries_in_use (trigger_entries_in_use),
    .sb_entries_in_use      (sb_entries_in_use),
    .initializing           (initializing),
    .generation             (generation),
    .executed_count         (executed_count),
    .miss_count             (miss_count),
    .error_count            (error_count)
  );

endmodule
