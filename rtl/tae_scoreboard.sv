// Hazard scoreboard
module tae_scoreboard
  import tae_pkg::*;
#(
  parameter int SB_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        exec_valid,
  input  atomic_t     exec_atomic,
  output logic        exec_ready,
  input  logic        rel_valid,
  input  atomic_t     rel_atomic,
  output logic        rel_ready,
  input  logic [1:0]  rsp_stop,

  input  logic        cache_init_done,
  input  logic [3:0]  bank_stop,
  input  logic        outcome_a_valid,
  input  logic [5:0]  outcome_a_entry,
  input  logic [2:0]  outcome_a_code,
  input  logic        outcome_b_valid,
  input  logic [5:0]  outcome_b_entry,
  input  logic [2:0]  outcome_b_code,
  input  logic        fill_done_valid,
  input  logic [5:0]  fill_done_entry,
  input  logic        wake,

  output logic        issue_a_valid,
  output logic [5:0]  issue_a_entry,
  output atomic_t     issue_a_atomic,
  output logic        issue_a_source,
  output logic        issue_a_dependent,
  output logic [5:0]  issue_a_pred,
  output logic        issue_a_chain,
  output logic        issue_a_chain_peer,
  output logic        issue_a_fill,
  output logic        issue_b_valid,
  output logic [5:0]  issue_b_entry,
  output atomic_t     issue_b_atomic,
  output logic        issue_b_source,
  output logic        issue_b_dependent,
  output logic [5:0]  issue_b_pred,
  output logic        issue_b_chain,
  output logic        issue_b_chain_peer,
  output logic        issue_b_fill,

  output logic [5:0]  sb_entries_in_use
);

  // Lookup outcomes, as coded by the cache
  localparam logic [2:0] OUTCOME_HIT   = 3'd0;
  localparam logic [2:0] OUTCOME_MISS  = 3'd1;
  localparam logic [2:0] OUTCOME_WAIT  = 3'd2;
  localparam logic [2:0] OUTCOME_RETRY = 3'd3;
  localparam logic [2:0] OUTCOME_PARK  = 3'd4;

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_FLIGHT,
    ENTRY_MISS,
    ENTRY_WAIT,
    ENTRY_PARK,
    ENTRY_READY,
    ENTRY_STAGED
  } entry_state_t;

  // Lane 0 takes incoming atomics, lane 1 released ones and replays
  localparam int LANES = 2;
  localparam int SLOTS = 2;

  typedef logic [SB_DEPTH-1:0] vector_t;

  // Register the response streams' stop, which crosses from the east edge.
  // The streams keep room for twelve more results, so one more edge of stop
  // latency is safe.
  logic [1:0] rsp_stop_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_stop_q <= '0;
    end
    else begin
      rsp_stop_q <= rsp_stop;
    end
  end

  // Entry table
  entry_state_t state      [SB_DEPTH];
  logic         tail       [SB_DEPTH];
  logic         pred_valid [SB_DEPTH];
  logic [5:0]   pred       [SB_DEPTH];
  logic [1:0]   age        [SB_DEPTH];
  logic         last_lane  [SB_DEPTH];
  logic         filled     [SB_DEPTH];
  atomic_t      entry_atomic [SB_DEPTH];
  logic         entry_source [SB_DEPTH];

  // Input slots, slot 0 is the head; the predecessor is one-hot, all zero for none
  // A fresh flag names the predecessor allocated by a head at the previous edge instead.
  logic         slot_valid [LANES][SLOTS];
  atomic_t      slot_atomic [LANES][SLOTS];
  vector_t      slot_pred  [LANES][SLOTS];
  logic         slot_fresh [LANES][SLOTS][LANES];
  logic         ready_q    [LANES];
  vector_t      last_alloc [LANES];

  // Replay slot
  logic         replay_valid;
  logic [5:0]   replay_entry;
  atomic_t      replay_atomic;
  logic         replay_source;
  logic [5:0]   replay_pred;
  vector_t      replay_pred_vector;
  logic         replay_fill;

  vector_t      stageable_q;
  logic [5:0]   replay_pointer;
  logic         lane_b_starved;
  logic [5:0]   in_use;

  logic         in_valid  [LANES];
  atomic_t      in_atomic [LANES];

  assign in_valid[0]  = exec_valid;
  assign in_atomic[0] = exec_atomic;
  assign in_valid[1]  = rel_valid;
  assign in_atomic[1] = rel_atomic;

  // Entries freed at this edge by a hit
  vector_t    free_now;
  logic [1:0] free_count;

  always_comb begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      free_now[e] = (outcome_a_valid && outcome_a_code == OUTCOME_HIT && outcome_a_entry == 6'(e))
                 || (outcome_b_valid && outcome_b_code == OUTCOME_HIT && outcome_b_entry == 6'(e));
    end
    free_count = 2'(outcome_a_valid && outcome_a_code == OUTCOME_HIT)
               + 2'(outcome_b_valid && outcome_b_code == OUTCOME_HIT);
  end

  // Classify every entry as a predecessor
  vector_t free_vector;
  vector_t flight_vector;
  vector_t young_vector;
  vector_t chain_vector;
  vector_t parked_vector;
  vector_t lane_vector;

  always_comb begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      free_vector[e]   = state[e] == ENTRY_FREE;
      flight_vector[e] = state[e] == ENTRY_FLIGHT;
      young_vector[e]  = state[e] == ENTRY_FLIGHT && age[e] < 2'd2;
      chain_vector[e]  = state[e] == ENTRY_FLIGHT && age[e] == 2'd2;
      parked_vector[e] = state[e] != ENTRY_FREE && state[e] != ENTRY_FLIGHT;
      lane_vector[e]   = last_lane[e];
    end
  end

  // Take the predecessor, the bypass of last edge's allocations included
  vector_t current_pred [LANES][SLOTS];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < SLOTS; j++) begin
        current_pred[k][j] = slot_pred[k][j];
        for (int m = 0; m < LANES; m++) begin
          if (slot_fresh[k][j][m]) begin
            current_pred[k][j] = last_alloc[m];
          end
        end
      end
    end
  end

  // Read the predecessor of each head
  // A head waits one edge behind a predecessor issued at the previous edge, then issues beside it
  // and takes its result (chain), or later reads the data through the write buffer.
  logic       head_go        [LANES];
  logic       head_park      [LANES];
  logic       head_dependent [LANES];
  logic       head_chain     [LANES];
  logic       head_peer      [LANES];
  logic [1:0] head_bank      [LANES];
  logic [5:0] head_pred      [LANES];
  vector_t    head_pred_kept [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      head_pred_kept[k] = current_pred[k][0] & ~free_now;
      head_go[k]        = slot_valid[k][0] && (current_pred[k][0] & (young_vector | parked_vector)) == '0;
      head_park[k]      = slot_valid[k][0] && (current_pred[k][0] & parked_vector) != '0;
      head_dependent[k] = (current_pred[k][0] & flight_vector) != '0;
      head_chain[k]     = (current_pred[k][0] & chain_vector) != '0;
      head_peer[k]      = ((current_pred[k][0] & lane_vector) != '0) != 1'(k);
      head_bank[k]      = slot_atomic[k][0].word_addr[4:3];
      head_pred[k]      = '0;
      for (int e = 0; e < SB_DEPTH; e++) begin
        if (current_pred[k][0][e]) begin
          head_pred[k] = 6'(e);
        end
      end
    end
  end

  // Read the predecessor of the replay slot
  logic       replay_dependent;
  logic       replay_chain;
  logic       replay_peer;
  logic       replay_go;
  logic       replay_unstage;
  logic [1:0] replay_bank;

  always_comb begin
    replay_bank = replay_atomic.word_addr[4:3];
    replay_dependent = (replay_pred_vector & flight_vector) != '0;
    replay_chain = (replay_pred_vector & chain_vector) != '0;
    replay_peer = (replay_pred_vector & lane_vector) == '0;
    replay_unstage = replay_valid && (replay_pred_vector & parked_vector) != '0;
    replay_go = replay_valid && cache_init_done && !bank_stop[replay_bank] && !rsp_stop_q[replay_source]
             && (replay_pred_vector & (young_vector | parked_vector)) == '0;
  end

  // Find a free entry for each lane
  // Lane A allocates even entries and lane B odd ones, so that each entry is written from one slot only.
  logic       free_a;
  logic       free_b;
  logic [5:0] a_entry;
  logic [5:0] b_entry;

  always_comb begin
    free_a = 1'b0;
    free_b = 1'b0;
    a_entry = '0;
    b_entry = '0;
    for (int e = SB_DEPTH - 1; e >= 0; e--) begin
      if (free_vector[e] && e % 2 == 0) begin
        free_a = 1'b1;
        a_entry = 6'(e);
      end
      if (free_vector[e] && e % 2 == 1) begin
        free_b = 1'b1;
        b_entry = 6'(e);
      end
    end
  end

  // Decide issue and parking for both lanes
  // Lane A wins a bank conflict, but yields one edge after lane B has lost one, so that neither starves.
  logic    a_issue;
  logic    a_park;
  logic    a_alloc;
  logic    same_word;
  logic    b_word_clear;
  logic    replay_conflict;
  logic    b_replay;
  logic    b_want;
  logic    release_conflict;
  logic    b_release;
  logic    b_park;
  logic    b_alloc;
  vector_t a_alloc_vector;
  vector_t b_alloc_vector;

  always_comb begin
    a_issue = head_go[0] && cache_init_done && !bank_stop[head_bank[0]] && !rsp_stop_q[0]
           && !lane_b_starved && free_a;
    a_park = head_park[0] && free_a;
    a_alloc = a_issue || a_park;

    same_word = slot_valid[0][0] && slot_valid[1][0]
             && slot_atomic[0][0].word_addr == slot_atomic[1][0].word_addr;
    b_word_clear = !(a_alloc && same_word);

    replay_conflict = a_issue && head_bank[0] == replay_bank;
    b_replay = replay_go && !replay_conflict;

    b_want = head_go[1] && cache_init_done && !bank_stop[head_bank[1]] && !rsp_stop_q[1]
          && free_b && b_word_clear;
    release_conflict = a_issue && head_bank[0] == head_bank[1];
    b_release = !b_replay && b_want && !release_conflict;
    b_park = head_park[1] && free_b && b_word_clear;
    b_alloc = b_release || b_park;

    for (int e = 0; e < SB_DEPTH; e++) begin
      a_alloc_vector[e] = a_alloc && a_entry == 6'(e);
      b_alloc_vector[e] = b_alloc && b_entry == 6'(e);
    end
  end

  // Pick the next entry to replay, round robin, from last edge's stageable entries
  vector_t    stage_candidates;
  logic       stage_found;
  logic [5:0] stage_pick;
  logic       stage_load;

  always_comb begin
    logic       found_upper;
    logic [5:0] pick_upper;
    logic [5:0] pick_any;
    for (int e = 0; e < SB_DEPTH; e++) begin
      stage_candidates[e] = stageable_q[e] && (state[e] == ENTRY_READY || state[e] == ENTRY_PARK);
    end
    found_upper = 1'b0;
    pick_upper = '0;
    pick_any = '0;
    stage_found = 1'b0;
    for (int e = SB_DEPTH - 1; e >= 0; e--) begin
      if (stage_candidates[e]) begin
        stage_found = 1'b1;
        pick_any = 6'(e);
      end
      if (stage_candidates[e] && 6'(e) > replay_pointer) begin
        found_upper = 1'b1;
        pick_upper = 6'(e);
      end
    end
    stage_pick = found_upper ? pick_upper : pick_any;
    stage_load = stage_found && (!replay_valid || b_replay || replay_unstage);
  end

  // Mark entries whose replay can start: ready ones, and parked ones behind an issued predecessor
  vector_t stageable;
  vector_t pred_freed;

  always_comb begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      logic pred_flight;
      pred_flight = 1'b0;
      pred_freed[e] = 1'b0;
      for (int f = 0; f < SB_DEPTH; f++) begin
        if (pred[e] == 6'(f)) begin
          pred_flight = flight_vector[f];
          pred_freed[e] = free_now[f];
        end
      end
      stageable[e] = state[e] == ENTRY_READY
                  || (state[e] == ENTRY_PARK && (!pred_valid[e] || pred_flight));
    end
  end

  // Read the picked entry
  atomic_t    pick_atomic;
  logic       pick_source;
  logic       pick_pred_valid;
  logic [5:0] pick_pred;
  logic       pick_fill;

  always_comb begin
    pick_atomic = entry_atomic[0];
    pick_source = entry_source[0];
    pick_pred_valid = 1'b0;
    pick_pred = '0;
    pick_fill = 1'b0;
    for (int e = 0; e < SB_DEPTH; e++) begin
      if (stage_pick == 6'(e)) begin
        pick_atomic = entry_atomic[e];
        pick_source = entry_source[e];
        pick_pred_valid = pred_valid[e] && !pred_freed[e];
        pick_pred = pred[e];
        pick_fill = filled[e];
      end
    end
  end

  // Update the entry table
  always_ff @(posedge clk) begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      if (rst) begin
        state[e] <= ENTRY_FREE;
        tail[e] <= 1'b0;
        pred_valid[e] <= 1'b0;
        filled[e] <= 1'b0;
      end else if (a_alloc_vector[e] || b_alloc_vector[e]) begin
        state[e] <= ((e % 2 == 0) ? a_issue : b_release) ? ENTRY_FLIGHT : ENTRY_PARK;
        tail[e] <= 1'b1;
        pred_valid[e] <= head_pred_kept[e % 2] != '0;
        pred[e] <= head_pred[e % 2];
        age[e] <= 2'd1;
        last_lane[e] <= 1'(e % 2);
        filled[e] <= 1'b0;
      end else begin
        if (age[e] != 2'd3) begin
          age[e] <= age[e] + 2'd1;
        end
        if (pred_freed[e]) begin
          pred_valid[e] <= 1'b0;
        end
        if ((a_alloc && current_pred[0][0][e]) || (b_alloc && current_pred[1][0][e])) begin
          tail[e] <= 1'b0;
        end

        // Apply the lookup outcome
        for (int k = 0; k < LANES; k++) begin
          logic       outcome_valid;
          logic [5:0] outcome_entry;
          logic [2:0] outcome_code;
          outcome_valid = (k == 0) ? outcome_a_valid : outcome_b_valid;
          outcome_entry = (k == 0) ? outcome_a_entry : outcome_b_entry;
          outcome_code  = (k == 0) ? outcome_a_code  : outcome_b_code;
          if (outcome_valid && outcome_entry == 6'(e)) begin
            case (outcome_code)
              OUTCOME_HIT: begin
                state[e] <= ENTRY_FREE;
                tail[e] <= 1'b0;
                pred_valid[e] <= 1'b0;
              end
              OUTCOME_MISS:  state[e] <= ENTRY_MISS;
              OUTCOME_WAIT:  state[e] <= wake ? ENTRY_READY : ENTRY_WAIT;
              OUTCOME_RETRY: state[e] <= ENTRY_READY;
              OUTCOME_PARK:  state[e] <= ENTRY_PARK;
              default:       state[e] <= ENTRY_READY;
            endcase
          end
        end

        // Release the entry for its replay
        if (fill_done_valid && fill_done_entry == 6'(e) && state[e] == ENTRY_MISS) begin
          state[e] <= ENTRY_READY;
          filled[e] <= 1'b1;
        end
        if (wake && state[e] == ENTRY_WAIT) begin
          state[e] <= ENTRY_READY;
        end
        if (stage_load && stage_pick == 6'(e)) begin
          state[e] <= ENTRY_STAGED;
        end
        if (b_replay && replay_entry == 6'(e)) begin
          state[e] <= ENTRY_FLIGHT;
          age[e] <= 2'd1;
          last_lane[e] <= 1'b1;
        end
        if (replay_unstage && replay_entry == 6'(e)) begin
          state[e] <= ENTRY_PARK;
        end
      end
    end
  end

  // Store each entry's atomic behind its own clock gate
  for (genvar e = 0; e < SB_DEPTH; e++) begin : g_entry
    localparam int K = e % 2;
    logic    load;
    logic    entry_clk;
    atomic_t stored_atomic;

    assign load = (K == 0) ? a_alloc_vector[e] : b_alloc_vector[e];

    tae_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_atomic <= slot_atomic[K][0];
    end

    assign entry_atomic[e] = stored_atomic;
    assign entry_source[e] = 1'(K);
  end

  // Match each arriving atomic against the youngest entry of its word
  // A head allocating the same word at this edge is recorded as a fresh flag instead.
  vector_t in_pred  [LANES];
  logic    in_fresh [LANES][LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int e = 0; e < SB_DEPTH; e++) begin
        in_pred[k][e] = !free_vector[e] && tail[e] && !free_now[e]
                     && entry_atomic[e].word_addr == in_atomic[k].word_addr;
      end
      in_fresh[k][0] = a_alloc && in_atomic[k].word_addr == slot_atomic[0][0].word_addr;
      in_fresh[k][1] = b_alloc && in_atomic[k].word_addr == slot_atomic[1][0].word_addr;
    end
  end

  // Keep the predecessors of waiting atomics current
  vector_t kept_pred  [LANES][SLOTS];
  logic    kept_fresh [LANES][SLOTS][LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < SLOTS; j++) begin
        kept_pred[k][j] = current_pred[k][j] & ~free_now;
        kept_fresh[k][j][0] = a_alloc && !(k == 0 && j == 0)
                           && slot_atomic[k][j].word_addr == slot_atomic[0][0].word_addr;
        kept_fresh[k][j][1] = b_alloc && !(k == 1 && j == 0)
                           && slot_atomic[k][j].word_addr == slot_atomic[1][0].word_addr;
      end
    end
  end

  // Move the input slots
  logic       slot_pop  [LANES];
  logic       slot_push [LANES];
  logic [1:0] slot_count_next [LANES];

  always_comb begin
    slot_pop[0] = a_alloc;
    slot_pop[1] = b_alloc;
    for (int k = 0; k < LANES; k++) begin
      slot_push[k] = in_valid[k] && ready_q[k];
      slot_count_next[k] = 2'(slot_valid[k][0]) + 2'(slot_valid[k][1])
                         - 2'(slot_pop[k]) + 2'(slot_push[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (rst) begin
        slot_valid[k][0] <= 1'b0;
        slot_valid[k][1] <= 1'b0;
        ready_q[k] <= 1'b0;
      end else begin
        ready_q[k] <= slot_count_next[k] <= 2'd1;
        if (slot_pop[k] || !slot_valid[k][0]) begin
          if (slot_valid[k][1]) begin
            slot_valid[k][0] <= 1'b1;
            slot_atomic[k][0] <= slot_atomic[k][1];
            slot_pred[k][0] <= kept_pred[k][1];
            slot_fresh[k][0] <= kept_fresh[k][1];
            slot_valid[k][1] <= slot_push[k];
            slot_atomic[k][1] <= in_atomic[k];
            slot_pred[k][1] <= in_pred[k];
            slot_fresh[k][1] <= in_fresh[k];
          end else begin
            slot_valid[k][0] <= slot_push[k];
            slot_atomic[k][0] <= in_atomic[k];
            slot_pred[k][0] <= in_pred[k];
            slot_fresh[k][0] <= in_fresh[k];
            slot_valid[k][1] <= 1'b0;
          end
        end else begin
          slot_pred[k][0] <= kept_pred[k][0];
          slot_fresh[k][0] <= kept_fresh[k][0];
          if (slot_valid[k][1]) begin
            slot_pred[k][1] <= kept_pred[k][1];
            slot_fresh[k][1] <= kept_fresh[k][1];
          end else begin
            slot_valid[k][1] <= slot_push[k];
            slot_atomic[k][1] <= in_atomic[k];
            slot_pred[k][1] <= in_pred[k];
            slot_fresh[k][1] <= in_fresh[k];
          end
        end
      end
    end
  end

  // Remember this edge's allocations for the bypass
  always_ff @(posedge clk) begin
    last_alloc[0] <= a_alloc_vector;
    last_alloc[1] <= b_alloc_vector;
  end

  assign exec_ready = ready_q[0];
  assign rel_ready  = ready_q[1];

  // Stage the replay slot
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
      replay_pointer <= '0;
      lane_b_starved <= 1'b0;
      stageable_q <= '0;
    end else begin
      stageable_q <= stageable;
      lane_b_starved <= (replay_go && replay_conflict) || (!replay_go && b_want && release_conflict);
      if (stage_load) begin
        replay_valid <= 1'b1;
        replay_pointer <= stage_pick;
      end else if (b_replay || replay_unstage) begin
        replay_valid <= 1'b0;
      end
    end
    if (stage_load) begin
      replay_entry <= stage_pick;
      replay_atomic <= pick_atomic;
      replay_source <= pick_source;
      replay_pred <= pick_pred;
      replay_fill <= pick_fill;
      for (int e = 0; e < SB_DEPTH; e++) begin
        replay_pred_vector[e] <= pick_pred_valid && pick_pred == 6'(e);
      end
    end else begin
      replay_pred_vector <= replay_pred_vector & ~free_now;
    end
  end

  // Register the issue to both lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_a_valid <= 1'b0;
      issue_b_valid <= 1'b0;
    end else begin
      issue_a_valid <= a_issue;
      issue_b_valid <= b_replay || b_release;
    end
    if (a_issue) begin
      issue_a_entry      <= a_entry;
      issue_a_atomic     <= slot_atomic[0][0];
      issue_a_source     <= 1'b0;
      issue_a_dependent  <= head_dependent[0];
      issue_a_pred       <= head_pred[0];
      issue_a_chain      <= head_chain[0];
      issue_a_chain_peer <= head_peer[0];
      issue_a_fill       <= 1'b0;
    end
    if (b_replay) begin
      issue_b_entry      <= replay_entry;
      issue_b_atomic     <= replay_atomic;
      issue_b_source     <= replay_source;
      issue_b_dependent  <= replay_dependent;
      issue_b_pred       <= replay_pred;
      issue_b_chain      <= replay_chain;
      issue_b_chain_peer <= replay_peer;
      issue_b_fill       <= replay_fill;
    end else if (b_release) begin
      issue_b_entry      <= b_entry;
      issue_b_atomic     <= slot_atomic[1][0];
      issue_b_source     <= 1'b1;
      issue_b_dependent  <= head_dependent[1];
      issue_b_pred       <= head_pred[1];
      issue_b_chain      <= head_chain[1];
      issue_b_chain_peer <= head_peer[1];
      issue_b_fill       <= 1'b0;
    end
  end

  // Count entries in use
  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= '0;
    end else begin
      in_use <= in_use + 6'(a_alloc) + 6'(b_alloc) - 6'(free_count);
    end
  end

  assign sb_entries_in_use = in_use;

  // Check that two lanes never issue to one bank at one edge
  always_ff @(posedge clk) begin
    if (!rst && issue_a_valid && issue_b_valid) begin
      assert (issue_a_atomic.word_addr[4:3] != issue_b_atomic.word_addr[4:3]);
    end
  end

endmodule
