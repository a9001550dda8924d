// Cache with fill and writeback engine
module tae_cache
  import tae_pkg::*;
#(
  parameter int SB_DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             por,
  input  logic             scan_en,
  input  logic             port_enable,

  input  logic             issue_a_valid,
  input  logic [5:0]       issue_a_entry,
  input  logic [47:3]      issue_a_addr,
  input  logic             issue_a_dependent,
  input  logic [5:0]       issue_a_pred,
  input  logic             issue_a_chain,
  input  logic             issue_a_fill,
  input  logic             issue_b_valid,
  input  logic [5:0]       issue_b_entry,
  input  logic [47:3]      issue_b_addr,
  input  logic             issue_b_dependent,
  input  logic [5:0]       issue_b_pred,
  input  logic             issue_b_chain,
  input  logic             issue_b_fill,

  output logic             lookup_a_hit,
  output logic [1:0]       lookup_a_bank,
  output logic             lookup_a_way,
  output logic             lookup_a_bypass_valid,
  output logic [63:0]      lookup_a_bypass_data,
  output logic             lookup_b_hit,
  output logic [1:0]       lookup_b_bank,
  output logic             lookup_b_way,
  output logic             lookup_b_bypass_valid,
  output logic [63:0]      lookup_b_bypass_data,
  output logic [7:0][63:0] read_data,
  input  logic [63:0]      lane_a_new_value,
  input  logic [63:0]      lane_b_new_value,

  output logic             outcome_a_valid,
  output logic [5:0]       outcome_a_entry,
  output logic [2:0]       outcome_a_code,
  output logic             outcome_b_valid,
  output logic [5:0]       outcome_b_entry,
  output logic [2:0]       outcome_b_code,
  output logic             fill_done_valid,
  output logic [5:0]       fill_done_entry,
  output logic             wake,
  output logic [3:0]       bank_stop,

  output logic             north_req_valid,
  input  logic             north_req_ready,
  output logic             north_req_write,
  output logic [47:0]      north_req_addr,
  output logic [63:0]      north_req_data,
  output logic [6:0]       north_req_id,
  input  logic             north_fill_valid,
  output logic             north_fill_ready,
  input  logic [63:0]      north_fill_data,
  input  logic [6:0]       north_fill_id,

  output logic [31:0]      miss_count,
  output logic             generation,
  output logic             init_done
);

  // Lookup outcomes, decoded by the scoreboard
  localparam logic [2:0] OUTCOME_HIT   = 3'd0;
  localparam logic [2:0] OUTCOME_MISS  = 3'd1;
  localparam logic [2:0] OUTCOME_WAIT  = 3'd2;
  localparam logic [2:0] OUTCOME_RETRY = 3'd3;
  localparam logic [2:0] OUTCOME_PARK  = 3'd4;

  // Queue depths, kept by the bank stops
  localparam int WRITE_DEPTH = 4;
  localparam int TAG_DEPTH   = 4;
  localparam int MISS_DEPTH  = 4;

  localparam int LANES = 2;

  // Tag row: way w in bits 37w+36:37w as {valid, pending, tag}, victim way in bit 74
  localparam int ROW_WIDTH = 75;

  logic         issue_valid     [LANES];
  logic [5:0]   issue_entry     [LANES];
  logic [47:3]  issue_addr      [LANES];
  logic         issue_dependent [LANES];
  logic [5:0]   issue_pred      [LANES];
  logic         issue_chain     [LANES];
  logic         issue_fill      [LANES];
  logic [63:0]  lane_new_value  [LANES];

  assign issue_valid[0]     = issue_a_valid;
  assign issue_entry[0]     = issue_a_entry;
  assign issue_addr[0]      = issue_a_addr;
  assign issue_dependent[0] = issue_a_dependent;
  assign issue_pred[0]      = issue_a_pred;
  assign issue_chain[0]     = issue_a_chain;
  assign issue_fill[0]      = issue_a_fill;
  assign issue_valid[1]     = issue_b_valid;
  assign issue_entry[1]     = issue_b_entry;
  assign issue_addr[1]      = issue_b_addr;
  assign issue_dependent[1] = issue_b_dependent;
  assign issue_pred[1]      = issue_b_pred;
  assign issue_chain[1]     = issue_b_chain;
  assign issue_fill[1]      = issue_b_fill;
  assign lane_new_value[0]  = lane_a_new_value;
  assign lane_new_value[1]  = lane_b_new_value;

  // Initialization, generation and fill count

  logic [7:0] walk_index;
  logic       reset_seen;
  logic [6:0] outstanding;
  logic       drain_done;
  logic       fill_accept;
  logic       fill_request_accept;

  // Walk every tag row to invalid after reset
  // The replacement bit starts at the set's parity, so that words of consecutive sets fill
  // alternate ways and share the load of a bank's two data macros.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_index <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      walk_index <= walk_index + 8'd1;
      if (walk_index == 8'd255) begin
        init_done <= 1'b1;
      end
    end
  end

  // Invert the generation once per core reset
  always_ff @(posedge clk) begin
    reset_seen <= rst;
    if (por) begin
      generation <= 1'b0;
    end else if (rst && !reset_seen) begin
      generation <= !generation;
    end
  end

  // Count fill reads still owed by the host
  // The count survives a core reset, so that fills of the old generation are still recognized.
  // Both neighbours of the count are formed ahead of the host's late handshakes.
  logic [6:0] outstanding_up;
  logic [6:0] outstanding_down;

  assign outstanding_up   = outstanding + 7'd1;
  assign outstanding_down = outstanding - 7'd1;

  always_ff @(posedge clk) begin
    if (por) begin
      outstanding <= '0;
    end else if (fill_request_accept && !fill_accept) begin
      outstanding <= outstanding_up;
    end else if (fill_accept && !fill_request_accept) begin
      outstanding <= outstanding_down;
    end
  end

  // Hold new requests until every old fill has returned
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_done <= 1'b0;
    end else if (outstanding == '0) begin
      drain_done <= 1'b1;
    end
  end

  // Lookup pipeline

  logic         look_valid [LANES];
  logic [5:0]   look_entry [LANES];
  logic [7:0]   look_set   [LANES];
  logic [34:0]  look_tag   [LANES];
  logic [1:0]   look_bank  [LANES];

  // Keep whether the latest lookup of each entry hit
  // A dependent issued behind a predecessor that parked must park too, even when the word has
  // arrived in the meantime, or it would overtake its predecessor.
  logic [SB_DEPTH-1:0] entry_hit;
  logic                issue_pred_hit [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      issue_pred_hit[k] = 1'b0;
      for (int e = 0; e < SB_DEPTH; e++) begin
        if (issue_pred[k] == 6'(e)) begin
          issue_pred_hit[k] = entry_hit[e];
        end
      end
    end
  end

  // Lookups per bank, registered with the tag read; the scoreboard never sends two to one bank
  logic        bank_valid     [4];
  logic        bank_lane      [4];
  logic [7:0]  bank_set       [4];
  logic [34:0] bank_tag       [4];
  logic        bank_dependent [4];
  logic        bank_blocked   [4];
  logic        bank_chain     [4];
  logic        bank_fill      [4];

  // Route each issue to its bank
  logic       bank_select   [4];
  logic [7:0] bank_set_next [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_select[b]   = issue_valid[1] && issue_addr[1][4:3] == 2'(b);
      bank_set_next[b] = issue_addr[bank_select[b]][12:5];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (rst) begin
        look_valid[k] <= 1'b0;
      end else begin
        look_valid[k] <= issue_valid[k];
      end
      look_entry[k] <= issue_entry[k];
      look_set[k]   <= issue_addr[k][12:5];
      look_tag[k]   <= issue_addr[k][47:13];
      look_bank[k]  <= issue_addr[k][4:3];
    end
    for (int b = 0; b < 4; b++) begin
      logic select_b;
      select_b = bank_select[b];
      if (rst) begin
        bank_valid[b] <= 1'b0;
      end else begin
        bank_valid[b] <= (issue_valid[0] && issue_addr[0][4:3] == 2'(b)) || select_b;
      end
      bank_lane[b]      <= select_b;
      bank_set[b]       <= bank_set_next[b];
      bank_tag[b]       <= issue_addr[select_b][47:13];
      bank_dependent[b] <= issue_dependent[select_b];
      bank_blocked[b]   <= issue_dependent[select_b] && !issue_pred_hit[select_b];
      bank_chain[b]     <= issue_chain[select_b];
      bank_fill[b]      <= issue_fill[select_b];
    end
  end

  // Hit history: compare, old value and new value stages of both lanes
  logic       held_valid [LANES][3];
  logic [1:0] held_bank  [LANES][3];
  // The sets are one list of three stages a lane, because the RTL comparison pairs registers by
  // name and read a two-dimensional array of vectors differently from synthesis.
  logic [7:0] held_set   [3*LANES];
  logic       held_way   [LANES][3];

  // Tag macros and their write queues
  logic [127:0]         tag_rdata      [4];
  logic                 tag_queue_hit  [4];
  logic [ROW_WIDTH-1:0] tag_queue_row  [4];
  logic                 tag_head_valid [4];
  logic [7:0]           tag_head_set   [4];
  logic [ROW_WIDTH-1:0] tag_head_row   [4];
  logic [2:0]           tag_head_wait  [4];
  logic [2:0]           tag_count      [4];
  logic                 tag_write      [4];
  logic [ROW_WIDTH-1:0] tag_write_row  [4];
  logic                 tag_stage_valid [4];
  logic [7:0]           tag_stage_set  [4];
  logic                 tag_stage_match [4];
  logic [ROW_WIDTH-1:0] tag_stage_row  [4];
  logic                 tag_read       [4];
  logic                 tag_land       [4];

  // Data write buffers, one per data macro
  logic        buffer_push       [4][2];
  logic [7:0]  buffer_push_row   [4][2];
  logic [63:0] buffer_push_data  [4][2];
  logic        buffer_retire     [4][2];
  logic        buffer_head_valid [4][2];
  logic [7:0]  buffer_head_row   [4][2];
  logic [63:0] buffer_head_data  [4][2];
  logic        buffer_lookup_hit [4][2];
  logic [63:0] buffer_lookup_data [4][2];
  logic        buffer_probe_hit  [4][2];
  logic [2:0]  buffer_count      [4][2];

  // Miss queue head and fill stage
  logic        writeback_read    [4][2];
  logic        fill_push         [4][2];
  logic [7:0]  fill_set;
  logic [63:0] fill_head_data;
  logic        miss_head_valid;
  logic [1:0]  miss_head_bank;
  logic [7:0]  miss_head_set;
  logic        miss_head_way;
  logic [2:0]  miss_count_q;
  logic [2:0]  miss_used;
  logic        engine_read;

  // Write pushes at this edge from the new-value stage of each lane
  logic        lane_push [4][2];
  logic [7:0]  lane_push_row [4][2];
  logic [63:0] lane_push_data [4][2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 2; w++) begin
        lane_push[b][w] = 1'b0;
        lane_push_row[b][w] = '0;
        lane_push_data[b][w] = '0;
        for (int k = 0; k < LANES; k++) begin
          if (held_valid[k][2] && held_bank[k][2] == 2'(b) && held_way[k][2] == 1'(w)) begin
            lane_push[b][w] = 1'b1;
            lane_push_row[b][w] = held_set[3*k + 2];
            lane_push_data[b][w] = lane_new_value[k];
          end
        end
      end
    end
  end

  // Compare tags, pick victims and build tag writes, one bank at a time
  logic [2:0]           bank_code     [4];
  logic                 bank_hit      [4];
  logic                 bank_way      [4];
  logic                 bank_data_way [4];
  logic                 bank_reserve  [4];
  logic                 bank_victim_valid [4];
  logic [34:0]          bank_victim_tag   [4];
  logic                 bank_complete [4];
  logic                 bypass_valid  [4][2];
  logic [63:0]          bypass_data   [4][2];
  logic                 lane_read     [4][2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [ROW_WIDTH-1:0] row;
      logic [1:0]           way_valid;
      logic [1:0]           way_pending;
      logic [1:0]           way_match;
      logic [1:0]           way_hit;
      logic [1:0]           way_waiting;
      logic [1:0]           way_held;
      logic [1:0]           way_usable;
      logic                 replace;
      logic                 victim;
      logic                 queue_room;

      // Take the newest row of the set, waiting writes first
      if (tag_stage_valid[b] && tag_stage_match[b]) begin
        row = tag_stage_row[b];
      end else if (tag_queue_hit[b]) begin
        row = tag_queue_row[b];
      end else begin
        row = tag_rdata[b][ROW_WIDTH-1:0];
      end
      replace = row[74];
      for (int w = 0; w < 2; w++) begin
        way_valid[w]   = row[37*w+36];
        way_pending[w] = row[37*w+35];
        way_match[w]   = row[37*w +: 35] == bank_tag[b];
        way_hit[w]     = way_match[w] && way_valid[w] && !way_pending[w];
        way_waiting[w] = way_match[w] && way_pending[w];
        way_held[w] = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          for (int s = 0; s < 3; s++) begin
            if (held_valid[k][s] && held_bank[k][s] == 2'(b) && held_set[3*k + s] == bank_set[b]
                && held_way[k][s] == 1'(w)) begin
              way_held[w] = 1'b1;
            end
          end
        end
        way_usable[w] = !way_pending[w] && !way_held[w];
      end
      victim = way_usable[replace] ? replace : !replace;

      // Read the way holding the tag; no tag is held twice in a set by valid or pending ways
      bank_data_way[b] = way_match[1] && (way_valid[1] || way_pending[1]);
      queue_room = bank_lane[b] ? miss_used <= 3'(MISS_DEPTH - 2) : miss_used <= 3'(MISS_DEPTH - 1);

      bank_hit[b] = 1'b0;
      bank_way[b] = way_hit[1];
      bank_reserve[b] = 1'b0;
      bank_complete[b] = 1'b0;
      tag_write[b] = 1'b0;
      tag_write_row[b] = row;
      bank_victim_valid[b] = way_valid[victim];
      bank_victim_tag[b] = row[37*victim +: 35];

      if (bank_blocked[b]) begin
        bank_code[b] = OUTCOME_PARK;
      end else if (way_hit != 2'b00) begin
        bank_code[b] = OUTCOME_HIT;
        bank_hit[b] = 1'b1;
      end else if (way_waiting != 2'b00) begin
        bank_way[b] = way_waiting[1];
        if (bank_fill[b] && !bank_dependent[b]) begin
          // Complete the fill: the way becomes valid and the replayed atomic runs as a hit
          bank_code[b] = OUTCOME_HIT;
          bank_hit[b] = 1'b1;
          bank_complete[b] = 1'b1;
          tag_write[b] = 1'b1;
          tag_write_row[b][37*way_waiting[1]+36] = 1'b1;
          tag_write_row[b][37*way_waiting[1]+35] = 1'b0;
        end else if (bank_dependent[b]) begin
          bank_code[b] = OUTCOME_PARK;
        end else begin
          bank_code[b] = OUTCOME_RETRY;
        end
      end else if (bank_dependent[b]) begin
        bank_code[b] = OUTCOME_PARK;
      end else if (way_usable != 2'b00 && queue_room) begin
        // Reserve the victim: pending with the new tag, replacement pointing at the other way
        bank_code[b] = OUTCOME_MISS;
        bank_way[b] = victim;
        bank_reserve[b] = 1'b1;
        tag_write[b] = 1'b1;
        // Write the victim way at a constant offset. Yosys reads a variable-offset target as a
        // select with a negative base, which Verilator does not shift, so the tag was lost.
        for (int w = 0; w < 2; w++) begin
          if (victim == 1'(w)) begin
            tag_write_row[b][37*w +: 37] = {1'b0, 1'b1, bank_tag[b]};
          end
        end
        tag_write_row[b][74] = !victim;
      end else if (way_held != 2'b00 && queue_room) begin
        bank_code[b] = OUTCOME_RETRY;
      end else begin
        bank_code[b] = OUTCOME_WAIT;
      end
      if (!bank_valid[b]) begin
        bank_hit[b] = 1'b0;
        bank_reserve[b] = 1'b0;
        bank_complete[b] = 1'b0;
        tag_write[b] = 1'b0;
      end

      // Forward the newest buffered write of the set to the read, and skip the macro read then
      for (int w = 0; w < 2; w++) begin
        if (lane_push[b][w] && lane_push_row[b][w] == bank_set[b]) begin
          bypass_valid[b][w] = 1'b1;
          bypass_data[b][w] = lane_push_data[b][w];
        end else begin
          bypass_valid[b][w] = buffer_lookup_hit[b][w];
          bypass_data[b][w] = buffer_lookup_data[b][w];
        end
        lane_read[b][w] = bank_hit[b] && bank_data_way[b] == 1'(w) && !bank_chain[b] && !bypass_valid[b][w];
      end
    end
  end

  // Register results for the lanes and outcomes for the scoreboard
  logic       result_hit [LANES];
  logic       result_bypass_valid [LANES];
  logic [63:0] result_bypass_data [LANES];
  logic       result_outcome_valid [LANES];
  logic [5:0] result_outcome_entry [LANES];
  logic [2:0] result_outcome_code [LANES];

  always_ff @(posedge clk) begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      if (rst) begin
        entry_hit[e] <= 1'b0;
      end
      for (int k = 0; k < LANES; k++) begin
        if (!rst && look_valid[k] && look_entry[k] == 6'(e)) begin
          entry_hit[e] <= bank_hit[look_bank[k]];
        end
      end
    end
  end

  // Hold each bank's tag write for one edge before it joins the queue; lookups see it meanwhile
  // The staged set is compared with the next lookup's set at this edge already.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        tag_stage_valid[b] <= 1'b0;
      end else begin
        tag_stage_valid[b] <= tag_write[b];
      end
      tag_stage_set[b] <= bank_set[b];
      tag_stage_match[b] <= bank_set[b] == bank_set_next[b];
      tag_stage_row[b] <= tag_write_row[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (rst) begin
        result_hit[k] <= 1'b0;
        result_outcome_valid[k] <= 1'b0;
        for (int s = 0; s < 3; s++) begin
          held_valid[k][s] <= 1'b0;
        end
      end else begin
        result_hit[k] <= look_valid[k] && bank_hit[look_bank[k]];
        result_outcome_valid[k] <= look_valid[k];
        held_valid[k][0] <= look_valid[k] && bank_hit[look_bank[k]];
        held_valid[k][1] <= held_valid[k][0];
        held_valid[k][2] <= held_valid[k][1];
      end
      result_bypass_valid[k] <= bypass_valid[look_bank[k]][bank_data_way[look_bank[k]]];
      result_bypass_data[k] <= bypass_data[look_bank[k]][bank_data_way[look_bank[k]]];
      result_outcome_entry[k] <= look_entry[k];
      result_outcome_code[k] <= bank_code[look_bank[k]];
      held_bank[k][0] <= look_bank[k];
      held_set[3*k] <= look_set[k];
      held_way[k][0] <= bank_data_way[look_bank[k]];
      held_bank[k][1] <= held_bank[k][0];
      held_set[3*k + 1] <= held_set[3*k];
      held_way[k][1] <= held_way[k][0];
      held_bank[k][2] <= held_bank[k][1];
      held_set[3*k + 2] <= held_set[3*k + 1];
      held_way[k][2] <= held_way[k][1];
    end
  end

  assign lookup_a_hit          = result_hit[0];
  assign lookup_a_bank         = held_bank[0][0];
  assign lookup_a_way          = held_way[0][0];
  assign lookup_a_bypass_valid = result_bypass_valid[0];
  assign lookup_a_bypass_data  = result_bypass_data[0];
  assign lookup_b_hit          = result_hit[1];
  assign lookup_b_bank         = held_bank[1][0];
  assign lookup_b_way          = held_way[1][0];
  assign lookup_b_bypass_valid = result_bypass_valid[1];
  assign lookup_b_bypass_data  = result_bypass_data[1];
  assign outcome_a_valid       = result_outcome_valid[0];
  assign outcome_a_entry       = result_outcome_entry[0];
  assign outcome_a_code        = result_outcome_code[0];
  assign outcome_b_valid       = result_outcome_valid[1];
  assign outcome_b_entry       = result_outcome_entry[1];
  assign outcome_b_code        = result_outcome_code[1];

  // Tag macros

  logic         tag_port_enable [0:3];
  logic         tag_port_write [0:3];
  logic [7:0]   tag_port_addr   [0:3];
  logic [127:0] tag_port_wdata  [0:3];

  // Reads win the port; a waiting write lands at the first edge without one
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [7:0] read_set;
      tag_read[b] = (issue_valid[0] && issue_addr[0][4:3] == 2'(b))
                 || (issue_valid[1] && issue_addr[1][4:3] == 2'(b));
      read_set = (issue_valid[1] && issue_addr[1][4:3] == 2'(b)) ? issue_addr[1][12:5] : issue_addr[0][12:5];
      tag_land[b] = !tag_read[b] && init_done && tag_head_valid[b];
      tag_port_enable[b] = tag_read[b] || tag_land[b] || !init_done;
      tag_port_write[b] = !tag_read[b];
      tag_port_addr[b] = tag_read[b] ? read_set : (init_done ? tag_head_set[b] : walk_index);
      tag_port_wdata[b] = init_done ? {{(128-ROW_WIDTH){1'b0}}, tag_head_row[b]} : {{(127-74){1'b0}}, walk_index[0], 74'b0};
    end
  end

  tae_sram_256x128 tag_sram [0:3] (
    .clk    (clk),
    .enable (tag_port_enable),
    .write  (tag_port_write),
    .addr   (tag_port_addr),
    .wdata  (tag_port_wdata),
    .rdata  (tag_rdata)
  );

  for (genvar b = 0; b < 4; b++) begin : g_tag_queue
    /* verilator lint_off PINCONNECTEMPTY */
    tae_write_queue #(
      .DEPTH      (TAG_DEPTH),
      .KEY_WIDTH  (8),
      .DATA_WIDTH (ROW_WIDTH)
    ) u_tag_queue (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .push        (tag_stage_valid[b]),
      .push_key    (tag_stage_set[b]),
      .push_data   (tag_stage_row[b]),
      .pop         (tag_land[b]),
      .head_valid  (tag_head_valid[b]),
      .head_key    (tag_head_set[b]),
      .head_data   (tag_head_row[b]),
      .head_wait   (tag_head_wait[b]),
      .lookup_key_next (bank_set_next[b]),
      .lookup_hit  (tag_queue_hit[b]),
      .lookup_data (tag_queue_row[b]),
      .probe_key   (bank_set[b]),
      .probe_hit   (),
      .count       (tag_count[b]),
      .count_next  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Data macros

  // Order each port: lane read, then retiring a buffered write, then the writeback read
  // The writeback read goes ahead of a retire only while at most one write waits, which keeps the
  // buffer within its depth, and only once no write to its row waits, so it reads the last value.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 2; w++) begin
        writeback_read[b][w] = engine_read && miss_head_bank == 2'(b) && miss_head_way == 1'(w)
                            && !lane_read[b][w] && !buffer_probe_hit[b][w]
                            && buffer_count[b][w] <= 3'd1;
        buffer_retire[b][w] = !lane_read[b][w] && !writeback_read[b][w] && buffer_head_valid[b][w];
        buffer_push[b][w] = lane_push[b][w] || fill_push[b][w];
        buffer_push_row[b][w] = lane_push[b][w] ? lane_push_row[b][w] : fill_set;
        buffer_push_data[b][w] = lane_push[b][w] ? lane_push_data[b][w] : fill_head_data;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : data_sram
    logic        enable [0:1];
    logic        write  [0:1];
    logic [7:0]  addr   [0:1];
    logic [63:0] wdata  [0:1];
    logic [63:0] rdata  [0:1];

    for (genvar w = 0; w < 2; w++) begin : g_port
      assign enable[w] = lane_read[b][w] || writeback_read[b][w] || buffer_retire[b][w];
      assign write[w]  = buffer_retire[b][w];
      assign addr[w]   = lane_read[b][w] ? bank_set[b] : (writeback_read[b][w] ? miss_head_set : buffer_head_row[b][w]);
      assign wdata[w]  = buffer_head_data[b][w];
      assign read_data[2*b+w] = rdata[w];

      /* verilator lint_off PINCONNECTEMPTY */
      tae_write_queue #(
        .DEPTH      (WRITE_DEPTH),
        .KEY_WIDTH  (8),
        .DATA_WIDTH (64)
      ) u_write_buffer (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .push        (buffer_push[b][w]),
        .push_key    (buffer_push_row[b][w]),
        .push_data   (buffer_push_data[b][w]),
        .pop         (buffer_retire[b][w]),
        .head_valid  (buffer_head_valid[b][w]),
        .head_key    (buffer_head_row[b][w]),
        .head_data   (buffer_head_data[b][w]),
        .head_wait   (),
        .lookup_key_next (bank_set_next[b]),
        .lookup_hit  (buffer_lookup_hit[b][w]),
        .lookup_data (buffer_lookup_data[b][w]),
        .probe_key   (miss_head_set),
        .probe_hit   (buffer_probe_hit[b][w]),
        .count       (buffer_count[b][w]),
        .count_next  ()
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end

    tae_sram_256x64 way [0:1] (
      .clk    (clk),
      .enable (enable),
      .write  (write),
      .addr   (addr),
      .wdata  (wdata),
      .rdata  (rdata)
    );
  end

  // Miss queue and table

  typedef struct packed {
    logic [5:0]  entry;
    logic [1:0]  bank;
    logic [7:0]  set;
    logic        way;
    logic        victim_valid;
    logic [34:0] victim_tag;
    logic [34:0] new_tag;
  } miss_t;

  miss_t      miss_queue [MISS_DEPTH];
  logic [1:0] miss_head;
  logic [1:0] miss_tail;
  logic       miss_pop;
  miss_t      reservation [LANES];
  logic       reserved [LANES];
  miss_t      reserved_data [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      reservation[k].entry        = look_entry[k];
      reservation[k].bank         = look_bank[k];
      reservation[k].set          = look_set[k];
      reservation[k].way          = bank_way[look_bank[k]];
      reservation[k].victim_valid = bank_victim_valid[look_bank[k]];
      reservation[k].victim_tag   = bank_victim_tag[look_bank[k]];
      reservation[k].new_tag      = look_tag[k];
    end
  end

  // Register reservations one edge before they are queued; the tag write alone cannot wait
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (rst) begin
        reserved[k] <= 1'b0;
      end else begin
        reserved[k] <= look_valid[k] && bank_reserve[look_bank[k]];
      end
      reserved_data[k] <= reservation[k];
    end
  end

  assign miss_used = miss_count_q + 3'(reserved[0]) + 3'(reserved[1]);

  // Queue reservations in lookup order, lane A first within one edge
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_head <= '0;
      miss_tail <= '0;
      miss_count_q <= '0;
    end else begin
      miss_tail <= miss_tail + 2'(reserved[0]) + 2'(reserved[1]);
      miss_head <= miss_head + 2'(miss_pop);
      miss_count_q <= miss_count_q + 3'(reserved[0]) + 3'(reserved[1]) - 3'(miss_pop);
    end
    if (reserved[0]) begin
      miss_queue[miss_tail] <= reserved_data[0];
    end
    if (reserved[1]) begin
      miss_queue[miss_tail + 2'(reserved[0])] <= reserved_data[1];
    end
  end

  miss_t miss_head_data;

  assign miss_head_data  = miss_queue[miss_head];
  assign miss_head_valid = miss_count_q != '0;
  assign miss_head_bank  = miss_head_data.bank;
  assign miss_head_set   = miss_head_data.set;
  assign miss_head_way   = miss_head_data.way;

  // Keep the victim of each scoreboard entry for its fill
  logic [1:0] table_bank [SB_DEPTH];
  logic [7:0] table_set  [SB_DEPTH];
  logic       table_way  [SB_DEPTH];

  for (genvar e = 0; e < SB_DEPTH; e++) begin : g_table
    logic       load_a;
    logic       load_b;
    logic       table_clk;
    logic [1:0] stored_bank;
    logic [7:0] stored_set;
    logic       stored_way;

    assign load_a = reserved[0] && reserved_data[0].entry == 6'(e);
    assign load_b = reserved[1] && reserved_data[1].entry == 6'(e);

    tae_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_a || load_b),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      stored_bank <= load_a ? reserved_data[0].bank : reserved_data[1].bank;
      stored_set  <= load_a ? reserved_data[0].set  : reserved_data[1].set;
      stored_way  <= load_a ? reserved_data[0].way  : reserved_data[1].way;
    end

    assign table_bank[e] = stored_bank;
    assign table_set[e]  = stored_set;
    assign table_way[e]  = stored_way;
  end

  // Count misses
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_count <= '0;
    end else begin
      miss_count <= miss_count + 32'(reserved[0]) + 32'(reserved[1]);
    end
  end

  // North request engine

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_CAPTURE,
    ENGINE_WRITEBACK,
    ENGINE_FILL
  } engine_state_t;

  engine_state_t engine_state;
  logic          engine_granted;
  logic [2:0]    writeback_wait;

  assign engine_read = engine_state == ENGINE_READ;

  always_comb begin
    engine_granted = 1'b0;
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 2; w++) begin
        if (writeback_read[b][w]) begin
          engine_granted = 1'b1;
        end
      end
    end
  end

  // Send the writeback of a valid victim, then the fill read, one miss at a time
  // Host order then makes a later fill of the evicted word see its writeback.
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_state <= ENGINE_IDLE;
      north_req_valid <= 1'b0;
      writeback_wait <= '0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (miss_head_valid && drain_done) begin
            if (miss_head_data.victim_valid) begin
              engine_state <= ENGINE_READ;
            end else begin
              engine_state <= ENGINE_FILL;
              north_req_valid <= 1'b1;
            end
          end
        end
        ENGINE_READ: begin
          if (engine_granted) begin
            engine_state <= ENGINE_CAPTURE;
            writeback_wait <= '0;
          end else if (writeback_wait != 3'd7) begin
            writeback_wait <= writeback_wait + 3'd1;
          end
        end
        ENGINE_CAPTURE: begin
          engine_state <= ENGINE_WRITEBACK;
          north_req_valid <= 1'b1;
        end
        ENGINE_WRITEBACK: begin
          if (north_req_ready) begin
            engine_state <= ENGINE_FILL;
          end
        end
        ENGINE_FILL: begin
          if (north_req_ready) begin
            engine_state <= ENGINE_IDLE;
            north_req_valid <= 1'b0;
          end
        end
        default: engine_state <= ENGINE_IDLE;
      endcase
    end
  end

  // Select the victim's data macro one edge before the capture
  // The capture always follows the read of the same miss head, so the select can be registered.
  logic [7:0] capture_select;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      capture_select[i] <= {miss_head_bank, miss_head_way} == 3'(i);
    end
  end

  // Form the request words of a fill and of a writeback
  typedef struct packed {
    logic        write;
    logic [47:0] addr;
    logic [63:0] data;
    logic [6:0]  id;
  } request_t;

  request_t request;
  request_t request_fill;
  request_t request_writeback;
  request_t request_waiting;
  request_t request_taken;

  always_comb begin
    request_fill.write = 1'b0;
    request_fill.addr  = {miss_head_data.new_tag, miss_head_data.set, miss_head_data.bank, 3'b000};
    request_fill.data  = '0;
    request_fill.id    = {generation, miss_head_data.entry};
    request_writeback.write = 1'b1;
    request_writeback.addr  = {miss_head_data.victim_tag, miss_head_data.set, miss_head_data.bank, 3'b000};
    request_writeback.data  = '0;
    request_writeback.id    = {generation, miss_head_data.entry};
    for (int i = 0; i < 8; i++) begin
      request_writeback.data = request_writeback.data | (read_data[i] & {64{capture_select[i]}});
    end
  end

  // Form the next request word for both values of the host's ready, which arrives late
  always_comb begin
    request_waiting = request;
    request_taken   = request;
    if (engine_state == ENGINE_IDLE && !miss_head_data.victim_valid) begin
      request_waiting = request_fill;
      request_taken   = request_fill;
    end else if (engine_state == ENGINE_CAPTURE) begin
      request_waiting = request_writeback;
      request_taken   = request_writeback;
    end else if (engine_state == ENGINE_WRITEBACK) begin
      request_taken   = request_fill;
    end
  end

  always_ff @(posedge clk) begin
    request <= north_req_ready ? request_taken : request_waiting;
  end

  assign north_req_write = request.write;
  assign north_req_addr  = request.addr;
  assign north_req_data  = request.data;
  assign north_req_id    = request.id;

  assign miss_pop = engine_state == ENGINE_FILL && north_req_ready;

  // Count a fill read when the host takes it
  // Only the fill state presents a read, so the request's valid and write flags need not be
  // consulted, and the valid flop drives the port alone. The port's valid is low from the edge
  // at which the reset rises, so a read withdrawn there is not counted as owed.
  assign fill_request_accept = engine_state == ENGINE_FILL && north_req_ready && !rst;

  // Fill path

  logic [63:0] fill_data  [2];
  logic [5:0]  fill_entry [2];
  logic        fill_head;
  logic [1:0]  fill_count;
  logic        fill_ready_q;
  logic        fill_keep;
  logic        fill_take;
  logic        fill_pushed;
  logic        fill_stage_valid;
  logic [5:0]  fill_stage_entry;
  logic [1:0]  fill_bank;
  logic        fill_way;
  logic [2:0]  fill_wait;
  logic [1:0]  table_read_bank;
  logic [7:0]  table_read_set;
  logic        table_read_way;

  assign north_fill_ready = fill_ready_q && port_enable;
  assign fill_accept = north_fill_valid && north_fill_ready;

  // Keep only fills of this generation requested since the old fills drained
  assign fill_keep = fill_accept && drain_done && north_fill_id[6] == generation;

  // Look up the victim of the oldest fill
  always_comb begin
    table_read_bank = '0;
    table_read_set = '0;
    table_read_way = 1'b0;
    for (int e = 0; e < SB_DEPTH; e++) begin
      if (fill_entry[fill_head] == 6'(e)) begin
        table_read_bank = table_bank[e];
        table_read_set = table_set[e];
        table_read_way = table_way[e];
      end
    end
  end

  // Push the staged fill into its buffer at an edge without a lane write, into an empty buffer
  always_comb begin
    fill_pushed = 1'b0;
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 2; w++) begin
        fill_push[b][w] = fill_stage_valid && fill_bank == 2'(b) && fill_way == 1'(w)
                       && !lane_push[b][w] && buffer_count[b][w] == '0;
        if (fill_push[b][w]) begin
          fill_pushed = 1'b1;
        end
      end
    end
    fill_take = fill_count != '0 && (!fill_stage_valid || fill_pushed);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_head <= 1'b0;
      fill_count <= '0;
      fill_ready_q <= 1'b0;
      fill_stage_valid <= 1'b0;
      fill_done_valid <= 1'b0;
      fill_wait <= '0;
    end else begin
      fill_count <= fill_count + 2'(fill_keep) - 2'(fill_take);
      fill_ready_q <= (fill_count + 2'(fill_keep) - 2'(fill_take)) <= 2'd1;
      if (fill_take) begin
        fill_head <= !fill_head;
      end
      if (fill_take) begin
        fill_stage_valid <= 1'b1;
      end else if (fill_pushed) begin
        fill_stage_valid <= 1'b0;
      end
      fill_done_valid <= fill_pushed;
      if (fill_pushed || !fill_stage_valid) begin
        fill_wait <= '0;
      end else if (fill_wait != 3'd7) begin
        fill_wait <= fill_wait + 3'd1;
      end
    end
    if (fill_keep) begin
      fill_data[fill_head ^ fill_count[0]]  <= north_fill_data;
      fill_entry[fill_head ^ fill_count[0]] <= north_fill_id[5:0];
    end
    if (fill_take) begin
      fill_head_data   <= fill_data[fill_head];
      fill_stage_entry <= fill_entry[fill_head];
      fill_bank        <= table_read_bank;
      fill_set         <= table_read_set;
      fill_way         <= table_read_way;
    end
    fill_done_entry <= fill_stage_entry;
  end

  // Wake waiting misses when a way stops pending or the miss queue drains
  always_ff @(posedge clk) begin
    if (rst) begin
      wake <= 1'b0;
    end else begin
      wake <= miss_pop || bank_complete[0] || bank_complete[1] || bank_complete[2] || bank_complete[3];
    end
  end

  // Bank stops

  // Stop issue to a bank before one of its queues can overflow
  // A write buffer counts its occupancy after this edge, the pushes of the next two edges (old value
  // and compare stages), the push of the lookup now compared, and a retire at the next edge where no
  // read can take the port. A stop then leaves at most two reads of issues already made to block
  // retires. Both results of this edge's retire are formed from registered state, and the late
  // retire only selects between them.
  logic       stop_way_retire [4][2];
  logic       stop_way_keep   [4][2];
  logic [3:0] stop_other;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic       issue_read;
      logic [3:0] tag_bound;
      issue_read = (issue_valid[0] && issue_addr[0][4:3] == 2'(b) && !issue_chain[0])
                || (issue_valid[1] && issue_addr[1][4:3] == 2'(b) && !issue_chain[1]);
      for (int w = 0; w < 2; w++) begin
        logic [3:0] known;
        logic [3:0] kept;
        logic [3:0] ahead_keep;
        logic [3:0] ahead_retire;
        known = 4'(bank_valid[b]);
        for (int k = 0; k < LANES; k++) begin
          for (int t = 0; t < 2; t++) begin
            if (held_valid[k][t] && held_bank[k][t] == 2'(b) && held_way[k][t] == 1'(w)) begin
              known = known + 4'd1;
            end
          end
        end
        kept = 4'(buffer_count[b][w]) + 4'(buffer_push[b][w]);
        ahead_keep = kept + known - 4'(!issue_read && kept >= 4'd2);
        ahead_retire = kept - 4'd1 + known - 4'(!issue_read && kept >= 4'd3);
        stop_way_keep[b][w] = ahead_keep > 4'(WRITE_DEPTH);
        stop_way_retire[b][w] = ahead_retire > 4'(WRITE_DEPTH);
      end
      tag_bound = 4'(tag_count[b]) + 4'(tag_stage_valid[b]) + 4'(bank_valid[b]) + 4'(tag_read[b])
                + 4'(!bank_stop[b]);
      stop_other[b] = tag_bound >= 4'(TAG_DEPTH)
                   || tag_head_wait[b] >= 3'd4
                   || (engine_read && miss_head_bank == 2'(b) && writeback_wait >= 3'd4)
                   || (fill_stage_valid && fill_bank == 2'(b) && fill_wait >= 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        bank_stop[b] <= 1'b0;
      end else begin
        bank_stop[b] <= stop_other[b]
                     || (buffer_retire[b][0] ? stop_way_retire[b][0] : stop_way_keep[b][0])
                     || (buffer_retire[b][1] ? stop_way_retire[b][1] : stop_way_keep[b][1]);
      end
    end
  end

endmodule
