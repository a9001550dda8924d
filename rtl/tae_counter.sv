// Completion counters
module tae_counter (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             ev_valid,
  input  logic [7:0]       ev_counter,
  input  logic [23:0]      ev_increment,
  output logic             ev_ready,

  input  logic [1:0]       cpl_valid,
  input  logic [7:0]       cpl_counter0,
  input  logic [7:0]       cpl_counter1,
  output logic             cpl_stop,

  output logic             init_done,

  output logic             start_valid,
  output logic [1:0]       start_slot,
  output logic [8:0]       start_entry,
  output logic             start_due,
  output logic [3:0][31:0] slot_count,

  output logic             link_valid,
  output logic [8:0]       link_from,
  output logic [8:0]       link_to,

  input  logic             append_valid,
  input  logic [7:0]       append_counter,
  input  logic [8:0]       append_entry,
  input  logic [31:0]      append_threshold,
  output logic             append_ready,

  input  logic             done_valid,
  input  logic [1:0]       done_slot,
  input  logic             done_empty,
  input  logic [8:0]       done_entry,
  input  logic [31:0]      done_threshold
);

  localparam int ENTRIES      = 7;
  localparam int INDEX_BITS   = $clog2(ENTRIES);
  localparam int SLOTS        = 4;
  localparam int CPL_DEPTH    = 8;

  // Stop and the response unit's completion are both registered, so after the last edge with
  // at most CPL_DEPTH - CPL_HEADROOM queued, two completions can still arrive at each of the next two edges
  localparam int CPL_HEADROOM = 4;

  // Initialization walk
  logic       init_done_q;
  logic [6:0] init_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done_q <= 1'b0;
      init_row    <= '0;
    end else if (!init_done_q) begin
      init_row <= init_row + 1'b1;
      if (init_row == 7'd127) begin
        init_done_q <= 1'b1;
      end
    end
  end

  assign init_done = init_done_q;

  // Event queue
  logic        event_head_valid;
  logic [31:0] event_head;
  logic        event_spare_valid;
  logic [31:0] event_spare;
  logic        event_ready_q;
  logic        event_accept;
  logic        event_pop;
  logic        event_head_free;
  logic        event_spare_next;
  logic [1:0]  bank_event_served;

  assign ev_ready         = event_ready_q;
  assign event_accept     = ev_valid & event_ready_q;
  assign event_pop        = event_head_valid & bank_event_served[event_head[24]];
  assign event_head_free  = !event_head_valid | event_pop;
  assign event_spare_next = (event_accept & (!event_head_free | event_spare_valid))
                          | (event_spare_valid & !event_head_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_head_valid  <= 1'b0;
      event_spare_valid <= 1'b0;
      event_ready_q     <= 1'b0;
    end else begin
      if (event_head_free) begin
        event_head_valid <= event_spare_valid | event_accept;
      end
      event_spare_valid <= event_spare_next;
      event_ready_q     <= init_done_q & !event_spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (event_head_free & (event_spare_valid | event_accept)) begin
      event_head <= event_spare_valid ? event_spare : {ev_counter, ev_increment};
    end
    if (event_accept & (!event_head_free | event_spare_valid)) begin
      event_spare <= {ev_counter, ev_increment};
    end
  end

  // Completion queue, shifted toward the head so that both heads come straight from flops
  localparam int CPL_COUNT_BITS = $clog2(CPL_DEPTH) + 1;

  logic [7:0]                cpl_queue [CPL_DEPTH];
  logic [7:0]                cpl_queue_next [CPL_DEPTH];
  logic [CPL_COUNT_BITS-1:0] cpl_count;
  logic [CPL_COUNT_BITS-1:0] cpl_kept;
  logic [CPL_COUNT_BITS-1:0] cpl_count_next;
  logic [1:0]                cpl_head_valid;
  logic [1:0][7:0]           cpl_head;
  logic [1:0]                cpl_pop;
  logic [1:0][1:0]           bank_cpl_served;
  logic [1:0]                cpl_served;
  logic                      cpl_stop_q;

  assign cpl_head_valid[0] = (cpl_count != '0);
  assign cpl_head_valid[1] = (cpl_count > 1);
  assign cpl_head[0]       = cpl_queue[0];
  assign cpl_head[1]       = cpl_queue[1];
  assign cpl_served[0]     = bank_cpl_served[cpl_head[0][0]][0];
  assign cpl_served[1]     = bank_cpl_served[cpl_head[1][0]][1];

  // Take either head on its own. Completions commute, so the second may pass the first.
  assign cpl_pop[0]     = cpl_head_valid[0] & cpl_served[0];
  assign cpl_pop[1]     = cpl_head_valid[1] & cpl_served[1];
  assign cpl_kept       = cpl_count - CPL_COUNT_BITS'(cpl_pop[0]) - CPL_COUNT_BITS'(cpl_pop[1]);
  assign cpl_count_next = cpl_kept + CPL_COUNT_BITS'(cpl_valid[0]) + CPL_COUNT_BITS'(cpl_valid[1]);

  always_comb begin
    for (int i = 0; i < CPL_DEPTH; i++) begin
      if (cpl_pop[0] & cpl_pop[1]) begin
        cpl_queue_next[i] = cpl_queue[(i + 2) % CPL_DEPTH];
      end else if (cpl_pop[0] | (cpl_pop[1] & (i > 0))) begin
        cpl_queue_next[i] = cpl_queue[(i + 1) % CPL_DEPTH];
      end else begin
        cpl_queue_next[i] = cpl_queue[i];
      end
      if (cpl_valid[0] & (cpl_kept == CPL_COUNT_BITS'(i))) begin
        cpl_queue_next[i] = cpl_counter0;
      end
      if (cpl_valid[1] & (cpl_kept + CPL_COUNT_BITS'(cpl_valid[0]) == CPL_COUNT_BITS'(i))) begin
        cpl_queue_next[i] = cpl_counter1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_count  <= '0;
      cpl_stop_q <= 1'b1;
    end else begin
      cpl_count  <= cpl_count_next;
      cpl_stop_q <= !init_done_q | (cpl_count_next > CPL_COUNT_BITS'(CPL_DEPTH - CPL_HEADROOM));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CPL_DEPTH; i++) begin
      cpl_queue[i] <= cpl_queue_next[i];
    end
  end

  assign cpl_stop = cpl_stop_q;

  // Append queue
  logic        append_head_valid;
  logic [48:0] append_head;
  logic        append_spare_valid;
  logic [48:0] append_spare;
  logic        append_ready_q;
  logic        append_accept;
  logic        append_pop;
  logic        append_head_free;
  logic        append_spare_next;
  logic [1:0]  bank_append_served;

  assign append_ready      = append_ready_q;
  assign append_accept     = append_valid & append_ready_q;
  assign append_pop        = append_head_valid & bank_append_served[append_head[41]];
  assign append_head_free  = !append_head_valid | append_pop;
  assign append_spare_next = (append_accept & (!append_head_free | append_spare_valid))
                           | (append_spare_valid & !append_head_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      append_head_valid  <= 1'b0;
      append_spare_valid <= 1'b0;
      append_ready_q     <= 1'b0;
    end else begin
      if (append_head_free) begin
        append_head_valid <= append_spare_valid | append_accept;
      end
      append_spare_valid <= append_spare_next;
      append_ready_q     <= init_done_q & !append_spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (append_head_free & (append_spare_valid | append_accept)) begin
      append_head <= append_spare_valid ? append_spare : {append_counter, append_entry, append_threshold};
    end
    if (append_accept & (!append_head_free | append_spare_valid)) begin
      append_spare <= {append_counter, append_entry, append_threshold};
    end
  end

  // Walk slots
  logic [SLOTS-1:0]                  slot_busy;
  logic [SLOTS-1:0]                  slot_bank;
  logic [SLOTS-1:0][INDEX_BITS-1:0]  slot_index;
  logic [SLOTS-1:0][31:0]            slot_count_q;
  logic [SLOTS-1:0]                  slot_free;
  logic                              slot_any;
  logic [1:0]                        slot_pick;

  logic [1:0][ENTRIES-1:0]           bank_visit_ready;
  logic [1:0][ENTRIES-1:0]           bank_visit_due;
  logic [1:0][ENTRIES-1:0][8:0]      bank_head;
  logic [1:0][ENTRIES-1:0][31:0]     bank_count;

  logic                              dispatch;
  logic                              dispatch_turn;
  logic                              dispatch_bank;
  logic [INDEX_BITS-1:0]             dispatch_index;
  logic [1:0]                        bank_ready_any;
  logic [1:0]                        bank_room;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s] = !slot_busy[s] | (done_valid & (done_slot == 2'(s)));
    end
    slot_any  = |slot_free;
    slot_pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        slot_pick = 2'(s);
      end
    end
  end

  // Leave every bank three entries that no walk holds, for the event and both completions
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      int held;
      held = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_busy[s] & (slot_bank[s] == 1'(b)) & !(done_valid & (done_slot == 2'(s)))) begin
          held = held + 1;
        end
      end
      bank_room[b] = (held < ENTRIES - 3);
    end
  end

  // Pick a head to visit, alternating between the banks
  assign bank_ready_any[0] = bank_room[0] & (|bank_visit_ready[0]);
  assign bank_ready_any[1] = bank_room[1] & (|bank_visit_ready[1]);
  assign dispatch_bank     = bank_ready_any[dispatch_turn] ? dispatch_turn : !dispatch_turn;
  assign dispatch          = init_done_q & slot_any & (|bank_ready_any);

  logic [8:0]  dispatch_head;
  logic        dispatch_due;
  logic [31:0] dispatch_count;

  always_comb begin
    dispatch_index = '0;
    dispatch_head  = '0;
    dispatch_due   = 1'b0;
    dispatch_count = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (bank_visit_ready[dispatch_bank][i]) begin
        dispatch_index = INDEX_BITS'(i);
        dispatch_head  = bank_head[dispatch_bank][i];
        dispatch_due   = bank_visit_due[dispatch_bank][i];
        dispatch_count = bank_count[dispatch_bank][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy     <= '0;
      slot_bank     <= '0;
      slot_index    <= '0;
      dispatch_turn <= 1'b0;
      start_valid   <= 1'b0;
    end else begin
      if (done_valid) begin
        slot_busy[done_slot] <= 1'b0;
      end
      if (dispatch) begin
        slot_busy[slot_pick]  <= 1'b1;
        slot_bank[slot_pick]  <= dispatch_bank;
        slot_index[slot_pick] <= dispatch_index;
        dispatch_turn         <= !dispatch_bank;
      end
      start_valid <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      start_slot  <= slot_pick;
      start_entry <= dispatch_head;
      start_due   <= dispatch_due;
    end
  end

  // Stream the live count of every walked counter
  logic [SLOTS-1:0][31:0] slot_count_live;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_count_live[s] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (slot_index[s] == INDEX_BITS'(i)) begin
          slot_count_live[s] = bank_count[slot_bank[s]][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (dispatch & (slot_pick == 2'(s))) begin
        slot_count_q[s] <= dispatch_count;
      end else begin
        slot_count_q[s] <= slot_count_live[s];
      end
    end
  end

  assign slot_count = slot_count_q;

  // Register file banks, even and odd counters
  logic [1:0]       rf_read;
  logic [1:0][6:0]  rf_read_addr;
  logic [1:0][63:0] rf_rdata;
  logic [1:0]       rf_write;
  logic [1:0][6:0]  rf_write_addr;
  logic [1:0][63:0] rf_wdata;
  logic [1:0]       bank_rf_write;
  logic [1:0][6:0]  bank_rf_write_addr;
  logic [1:0][63:0] bank_rf_wdata;
  logic [1:0]       bank_link_valid;
  logic [1:0][8:0]  bank_link_from;
  logic [1:0][8:0]  bank_link_to;

  for (genvar p = 0; p < 2; p++) begin : bank
    logic       event_here;
    logic [1:0] cpl_here;

    assign event_here  = event_head_valid & (event_head[24] == 1'(p));
    assign cpl_here[0] = cpl_head_valid[0] & (cpl_head[0][0] == 1'(p));
    assign cpl_here[1] = cpl_head_valid[1] & (cpl_head[1][0] == 1'(p));

    tae_counter_bank #(
      .ENTRIES (ENTRIES)
    ) u_bank (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .enable            (init_done_q),
      .completion_first  (cpl_stop_q),
      .event_valid       (event_here),
      .event_row         (event_head[31:25]),
      .event_increment   (event_head[23:0]),
      .event_served      (bank_event_served[p]),
      .completion_valid  (cpl_here),
      .completion_row    ({cpl_head[1][7:1], cpl_head[0][7:1]}),
      .completion_served (bank_cpl_served[p]),
      .append_valid      (append_head_valid & (append_head[41] == 1'(p))),
      .append_row        (append_head[48:42]),
      .append_entry      (append_head[40:32]),
      .append_threshold  (append_head[31:0]),
      .append_served     (bank_append_served[p]),
      .link_valid        (bank_link_valid[p]),
      .link_from         (bank_link_from[p]),
      .link_to           (bank_link_to[p]),
      .done_valid        (done_valid & (slot_bank[done_slot] == 1'(p))),
      .done_index        (slot_index[done_slot]),
      .done_empty        (done_empty),
      .done_entry        (done_entry),
      .done_threshold    (done_threshold),
      .visit_ready       (bank_visit_ready[p]),
      .visit_due         (bank_visit_due[p]),
      .entry_head        (bank_head[p]),
      .count_next        (bank_count[p]),
      .dispatch_take     (dispatch & (dispatch_bank == 1'(p))),
      .dispatch_index    (dispatch_index),
      .rf_read           (rf_read[p]),
      .rf_read_addr      (rf_read_addr[p]),
      .rf_rdata          (rf_rdata[p]),
      .rf_write          (bank_rf_write[p]),
      .rf_write_addr     (bank_rf_write_addr[p]),
      .rf_wdata          (bank_rf_wdata[p])
    );

    // Clear every row after reset
    assign rf_write[p]      = init_done_q ? bank_rf_write[p] : 1'b1;
    assign rf_write_addr[p] = init_done_q ? bank_rf_write_addr[p] : init_row;
    assign rf_wdata[p]      = init_done_q ? bank_rf_wdata[p] : 64'd0;
  end

  tae_regfile_128x64 ctr_rf [1:0] (
    .clk        (clk),
    .read       (rf_read),
    .read_addr  (rf_read_addr),
    .rdata      (rf_rdata),
    .write      (rf_write),
    .write_addr (rf_write_addr),
    .wdata      (rf_wdata)
  );

  // List links for the trigger manager
  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= |bank_link_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_from <= bank_link_valid[1] ? bank_link_from[1] : bank_link_from[0];
    link_to   <= bank_link_valid[1] ? bank_link_to[1] : bank_link_to[0];
  end

endmodule
