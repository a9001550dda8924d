// Counter merge buffer for one register file
module tae_counter_bank #(
  parameter int ENTRIES = 5
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      enable,
  input  logic                      completion_first,

  input  logic                      event_valid,
  input  logic [6:0]                event_row,
  input  logic [23:0]               event_increment,
  output logic                      event_served,

  input  logic [1:0]                completion_valid,
  input  logic [1:0][6:0]           completion_row,
  output logic [1:0]                completion_served,

  input  logic                      append_valid,
  input  logic [6:0]                append_row,
  input  logic [8:0]                append_entry,
  input  logic [31:0]               append_threshold,
  output logic                      append_served,
  output logic                      link_valid,
  output logic [8:0]                link_from,
  output logic [8:0]                link_to,

  input  logic                      done_valid,
  input  logic [$clog2(ENTRIES)-1:0] done_index,
  input  logic                      done_empty,
  input  logic [8:0]                done_entry,
  input  logic [31:0]               done_threshold,

  output logic [ENTRIES-1:0]        visit_ready,
  output logic [ENTRIES-1:0]        visit_due,
  output logic [ENTRIES-1:0][8:0]   entry_head,
  output logic [ENTRIES-1:0][31:0]  count_next,
  input  logic                      dispatch_take,
  input  logic [$clog2(ENTRIES)-1:0] dispatch_index,

  output logic                      rf_read,
  output logic [6:0]                rf_read_addr,
  input  logic [63:0]               rf_rdata,
  output logic                      rf_write,
  output logic [6:0]                rf_write_addr,
  output logic [63:0]               rf_wdata
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_READING,
    ENTRY_LIVE
  } entry_state_t;

  // Register file row: count, list head, tail, list valid, distance bound, exact flag
  typedef struct packed {
    logic        exact;
    logic [11:0] distance;
    logic        list_valid;
    logic [8:0]  tail;
    logic [8:0]  head;
    logic [31:0] count;
  } row_t;

  typedef struct packed {
    logic        due;
    logic        exact;
    logic [11:0] distance;
  } check_t;

  // Compare a new head's threshold with the count and the increments of this edge
  function automatic check_t head_check(input logic [31:0] count, input logic [25:0] increment,
                                        input logic [31:0] threshold);
    logic [31:0] ahead;
    check_t      result;
    ahead           = threshold - count - 32'(increment);
    result.due      = ((count + 32'(increment) - threshold) < 32'h8000_0000);
    result.exact    = (ahead[31:12] == 20'd0);
    result.distance = result.exact ? ahead[11:0] : 12'hfff;
    return result;
  endfunction

  // Entry state
  entry_state_t              entry_state [ENTRIES];
  logic [ENTRIES-1:0]        entry_dirty;
  logic [ENTRIES-1:0]        entry_referenced;
  logic [ENTRIES-1:0]        entry_visit;
  logic [ENTRIES-1:0]        entry_due;
  logic [ENTRIES-1:0]        entry_pinned;
  logic [6:0]                entry_row [ENTRIES];
  row_t                      entry_data [ENTRIES];

  entry_state_t              state_next [ENTRIES];
  logic [ENTRIES-1:0]        dirty_next;
  logic [ENTRIES-1:0]        referenced_next;
  logic [ENTRIES-1:0]        visit_next;
  logic [ENTRIES-1:0]        due_next;
  logic [ENTRIES-1:0]        pinned_next;
  logic [6:0]                row_next [ENTRIES];
  row_t                      data_next [ENTRIES];
  logic [ENTRIES-1:0]        data_load;

  // Fill of the entry that is reading its row
  logic [INDEX_BITS-1:0]     fill_index;
  logic [25:0]               fill_increment;
  logic                      fill_visit;

  // Rows evicted with a visit outstanding
  logic [127:0]              pending;
  logic                      restore_valid;
  logic [6:0]                restore_row;
  logic [INDEX_BITS-1:0]     hand;

  // Lookups
  logic [ENTRIES-1:0]        used;
  logic [ENTRIES-1:0]        live;
  logic [ENTRIES-1:0]        free;
  logic [ENTRIES-1:0]        event_hit;
  logic [1:0][ENTRIES-1:0]   completion_hit;
  logic [ENTRIES-1:0]        append_hit;
  logic [ENTRIES-1:0]        append_live_hit;
  logic [ENTRIES-1:0]        restore_hit;
  logic [ENTRIES-1:0]        done_hit;
  logic [ENTRIES-1:0]        dispatch_hit;
  logic [ENTRIES-1:0]        touched;
  logic [ENTRIES-1:0]        used_now;

  logic                      event_miss;
  logic [1:0]                completion_miss;
  logic                      append_miss;
  logic                      restore_miss;

  logic                      allocate_request;
  logic [6:0]                allocate_row;
  logic                      allocate;
  logic [INDEX_BITS-1:0]     allocate_index;
  logic                      free_any;
  logic [INDEX_BITS-1:0]     free_index;
  logic                      event_merge;
  logic [1:0]                completion_merge;
  logic                      restore_merge;
  logic                      restore_served;
  logic [25:0]               merge_increment;

  // Increment ports: one per distinct counter among the event and the two completions
  logic                      same_event_first;
  logic                      same_event_second;
  logic                      same_completions;
  logic [2:0]                port_lead;
  logic [2:0][25:0]          port_increment;
  logic [2:0][ENTRIES-1:0]   port_hit;
  logic [2:0][INDEX_BITS-1:0] port_index;
  logic [2:0][31:0]          port_count;
  logic [2:0]                port_reached;
  logic [2:0][11:0]          port_distance;
  logic [2:0][ENTRIES-1:0]   port_live;

  logic [ENTRIES-1:0]        applied;
  logic [ENTRIES-1:0][31:0]  count_live;
  logic [ENTRIES-1:0]        reached_live;
  logic [ENTRIES-1:0][11:0]  distance_live;
  logic [25:0]               append_increment;
  logic [25:0]               fill_port_increment;

  logic [INDEX_BITS-1:0]     append_index;
  logic [2:0]                done_port;
  check_t                    done_check;
  check_t                    done_check_port [4];
  logic [2:0]                append_port;
  check_t                    append_check [ENTRIES];
  logic                      done_tail_match;
  logic                      append_list_valid;

  row_t                      fill_row;
  row_t                      filled;
  logic [25:0]               fill_total;
  logic                      fill_reached;
  logic                      fill_visit_set;

  logic                      evict_want;
  logic [ENTRIES-1:0]        evict_candidate;
  logic [ENTRIES-1:0]        evict_idle;
  logic [ENTRIES-1:0]        evict_waiting;
  logic [ENTRIES-1:0]        evict_pool;
  logic                      evict;
  logic [INDEX_BITS-1:0]     victim;
  logic                      clear_reference;
  logic                      restore_load;
  logic [6:0]                restore_pick;
  logic                      restore_pick_valid;

  // Match every op against the buffer
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      used[i]              = (entry_state[i] != ENTRY_FREE);
      live[i]              = (entry_state[i] == ENTRY_LIVE);
      free[i]              = (entry_state[i] == ENTRY_FREE);
      event_hit[i]         = used[i] & event_valid & (entry_row[i] == event_row);
      completion_hit[0][i] = used[i] & completion_valid[0] & (entry_row[i] == completion_row[0]);
      completion_hit[1][i] = used[i] & completion_valid[1] & (entry_row[i] == completion_row[1]);
      append_hit[i]        = used[i] & append_valid & (entry_row[i] == append_row);
      append_live_hit[i]   = append_hit[i] & live[i];
      restore_hit[i]       = used[i] & restore_valid & (entry_row[i] == restore_row);
      done_hit[i]          = done_valid & (done_index == INDEX_BITS'(i));
      dispatch_hit[i]      = dispatch_take & (dispatch_index == INDEX_BITS'(i));
    end
  end

  assign event_miss         = event_valid & !(|event_hit);
  assign completion_miss[0] = completion_valid[0] & !(|completion_hit[0]);
  assign completion_miss[1] = completion_valid[1] & !(|completion_hit[1]);
  assign append_miss        = append_valid & !(|append_hit);
  assign restore_miss       = restore_valid & !(|restore_hit);

  // Allocate one entry per edge, in a fixed order of ops
  // Completions go ahead of the event while they are stopped, because stopped completions hold
  // back both response streams and with them the releases that would free walked rows.
  always_comb begin
    allocate_request = 1'b1;
    if (restore_miss) begin
      allocate_row = restore_row;
    end else if (append_miss) begin
      allocate_row = append_row;
    end else if (event_miss & !completion_first) begin
      allocate_row = event_row;
    end else if (completion_miss[0]) begin
      allocate_row = completion_row[0];
    end else if (completion_miss[1]) begin
      allocate_row = completion_row[1];
    end else if (event_miss) begin
      allocate_row = event_row;
    end else begin
      allocate_request = 1'b0;
      allocate_row     = restore_row;
    end
  end

  // Take a free entry, else the victim, which is written back at the same edge
  always_comb begin
    free_any   = 1'b0;
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        free_any   = 1'b1;
        free_index = INDEX_BITS'(i);
      end
    end
  end

  assign allocate       = enable & allocate_request & (free_any | evict);
  assign allocate_index = free_any ? free_index : victim;

  // Merge ops of the same counter into the new entry
  assign event_merge         = event_miss & allocate & (event_row == allocate_row);
  assign completion_merge[0] = completion_miss[0] & allocate & (completion_row[0] == allocate_row);
  assign completion_merge[1] = completion_miss[1] & allocate & (completion_row[1] == allocate_row);
  assign restore_merge       = restore_miss & allocate & (restore_row == allocate_row);

  assign event_served         = event_valid & ((|event_hit) | event_merge);
  assign completion_served[0] = completion_valid[0] & ((|completion_hit[0]) | completion_merge[0]);
  assign completion_served[1] = completion_valid[1] & ((|completion_hit[1]) | completion_merge[1]);
  assign append_served        = |append_live_hit;
  assign restore_served       = restore_valid & ((|restore_hit) | restore_merge);

  // Fold ops of one counter into the first of them
  assign same_event_first  = event_valid & completion_valid[0] & (event_row == completion_row[0]);
  assign same_event_second = event_valid & completion_valid[1] & (event_row == completion_row[1]);
  assign same_completions  = completion_valid[0] & completion_valid[1] & (completion_row[0] == completion_row[1]);

  assign port_lead[0] = event_valid;
  assign port_lead[1] = completion_valid[0] & !same_event_first;
  assign port_lead[2] = completion_valid[1] & !same_event_second & !same_completions;

  // Ops of one counter hit or miss together, so a folded op is always taken with its port
  assign port_increment[0] = 26'(event_increment) + 26'(same_event_first) + 26'(same_event_second);
  assign port_increment[1] = 26'd1 + 26'(same_completions);
  assign port_increment[2] = 26'd1;

  assign port_hit[0] = port_lead[0] ? event_hit : '0;
  assign port_hit[1] = port_lead[1] ? completion_hit[0] : '0;
  assign port_hit[2] = port_lead[2] ? completion_hit[1] : '0;

  assign merge_increment = ((port_lead[0] & event_merge) ? port_increment[0] : 26'd0)
                         | ((port_lead[1] & completion_merge[0]) ? port_increment[1] : 26'd0)
                         | ((port_lead[2] & completion_merge[1]) ? port_increment[2] : 26'd0);

  // Add each port's increment to the entry it hits
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      port_index[p] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (port_hit[p][i]) begin
          port_index[p] = INDEX_BITS'(i);
        end
      end
      port_live[p]     = port_hit[p] & live;
      port_count[p]    = entry_data[port_index[p]].count + 32'(port_increment[p]);
      port_reached[p]  = (port_increment[p][25:12] != 14'd0)
                       | (port_increment[p][11:0] >= entry_data[port_index[p]].distance);
      port_distance[p] = entry_data[port_index[p]].distance - port_increment[p][11:0];
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      count_live[i]    = entry_data[i].count;
      reached_live[i]  = 1'b0;
      distance_live[i] = entry_data[i].distance;
      applied[i]       = 1'b0;
      for (int p = 0; p < 3; p++) begin
        if (port_live[p][i]) begin
          count_live[i]    = port_count[p];
          reached_live[i]  = port_reached[p];
          distance_live[i] = port_distance[p];
          applied[i]       = 1'b1;
        end
      end
    end
  end

  assign count_next = count_live;

  // Find the ports that reach the entry of a finished walk and of an append
  // Rows are unique in the buffer, so the port that reaches the appended entry is the one whose
  // row equals the append row, and that compare needs no entry lookup.
  assign append_port[0] = port_lead[0] & (event_row == append_row);
  assign append_port[1] = port_lead[1] & (completion_row[0] == append_row);
  assign append_port[2] = port_lead[2] & (completion_row[1] == append_row);

  // Decode the walk's and the fill's entry
  // Every entry read below goes through these decodes, so an index past the last entry reads zero.
  logic [ENTRIES-1:0] done_select;
  logic [ENTRIES-1:0] fill_select;
  row_t               done_row;

  always_comb begin
    done_row = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      done_select[i] = (done_index == INDEX_BITS'(i));
      fill_select[i] = (fill_index == INDEX_BITS'(i));
      if (done_select[i]) begin
        done_row = entry_data[i];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      done_port[p] = |(port_live[p] & done_select);
    end
  end

  // Pick the increments that reach an append and a fill
  always_comb begin
    append_increment    = '0;
    fill_port_increment = '0;
    for (int p = 0; p < 3; p++) begin
      if (append_port[p]) begin
        append_increment = port_increment[p];
      end
      if (|(port_hit[p] & fill_select)) begin
        fill_port_increment = port_increment[p];
      end
    end
  end

  // Check the head that a finished walk leaves
  // Check it once without an increment and once with each port's, then let the late port match
  // pick the result, so the adders do not wait for the row compares.
  always_comb begin
    done_check_port[0] = head_check(done_row.count, 26'd0, done_threshold);
    for (int p = 0; p < 3; p++) begin
      done_check_port[p + 1] = head_check(done_row.count, port_increment[p], done_threshold);
    end
    done_check = done_check_port[0];
    for (int p = 0; p < 3; p++) begin
      if (done_port[p]) begin
        done_check = done_check_port[p + 1];
      end
    end
  end

  assign done_tail_match = (done_row.tail == done_entry);

  // Check an append, which links behind the tail or starts the list
  always_comb begin
    append_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (append_live_hit[i]) begin
        append_index = INDEX_BITS'(i);
      end
    end
  end

  // Check the append against every entry, and use the result of the entry that it hits
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      append_check[i] = head_check(entry_data[i].count, append_increment, append_threshold);
    end
  end

  // A walk that found no successor at the same edge empties the list before the append
  always_comb begin
    if (done_valid & (done_index == append_index)) begin
      append_list_valid = done_empty ? !done_tail_match : 1'b1;
    end else begin
      append_list_valid = entry_data[append_index].list_valid;
    end
  end

  assign link_valid = append_served & append_list_valid;
  assign link_from  = entry_data[append_index].tail;
  assign link_to    = append_entry;

  // Fill the entry whose row arrives from the register file
  assign fill_row       = row_t'(rf_rdata);
  assign fill_total     = fill_increment + fill_port_increment;
  assign fill_reached   = (fill_total[25:12] != 14'd0) | (fill_total[11:0] >= fill_row.distance);
  assign fill_visit_set = fill_row.list_valid & fill_reached;

  always_comb begin
    filled       = fill_row;
    filled.count = fill_row.count + 32'(fill_total);
    if (!fill_reached) begin
      filled.distance = fill_row.distance - fill_total[11:0];
    end
  end

  // Walks do not count as use, so a walked row can leave as soon as its walk ends
  assign used_now           = event_hit | completion_hit[0] | completion_hit[1] | append_hit | restore_hit;
  assign touched            = used_now | done_hit | dispatch_hit;

  // Evict only for a row that has no free entry, so no entry is held back as a spare
  assign evict_want         = enable & allocate_request & !free_any;
  assign evict_candidate    = live & ~entry_pinned & ~touched;
  assign evict_idle         = evict_candidate & ~entry_visit;
  assign evict_waiting      = evict_candidate & entry_visit;

  // Prefer unreferenced rows, then rows with no walk waiting. A row that leaves with a walk waiting is kept in pending.
  always_comb begin
    if (|(evict_idle & ~entry_referenced)) begin
      evict_pool = evict_idle & ~entry_referenced;
    end else if (|evict_idle) begin
      evict_pool = evict_idle;
    end else if (|(evict_waiting & ~entry_referenced)) begin
      evict_pool = evict_waiting & ~entry_referenced;
    end else begin
      evict_pool = evict_waiting;
    end
  end

  // Take the first entry of the pool from the hand
  // The pool is read twice over, so that the hand plus a step never reads past its end.
  logic [2*ENTRIES-1:0] pool_twice;

  always_comb begin
    evict      = 1'b0;
    victim     = hand;
    pool_twice = {evict_pool, evict_pool};
    for (int step = ENTRIES - 1; step >= 0; step--) begin
      int place;
      place = int'(hand) + step;
      if (pool_twice[place]) begin
        evict  = evict_want;
        victim = INDEX_BITS'((place >= ENTRIES) ? place - ENTRIES : place);
      end
    end
  end

  // Age every row when no idle row is left unreferenced
  assign clear_reference = evict_want & !(|(evict_idle & ~entry_referenced));

  // Read for every request, so the read enable does not wait for the victim search. A read whose
  // allocation fails for want of a victim is dropped, because no entry is filling at the next edge.
  assign rf_read       = enable & allocate_request;
  assign rf_read_addr  = allocate_row;
  logic [ENTRIES-1:0] victim_select;
  logic [6:0]         victim_row;
  row_t               victim_data;

  always_comb begin
    victim_row  = '0;
    victim_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      victim_select[i] = (victim == INDEX_BITS'(i));
      if (victim_select[i]) begin
        victim_row  = entry_row[i];
        victim_data = entry_data[i];
      end
    end
  end

  assign rf_write      = evict & |(entry_dirty & victim_select);
  assign rf_write_addr = victim_row;
  assign rf_wdata      = victim_data;

  // Next state of every entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [8:0] head_after;
      logic       list_after;
      logic       append_here;
      logic       visit_set;
      logic       visit_due_set;
      logic       reached;

      state_next[i]      = entry_state[i];
      dirty_next[i]      = entry_dirty[i];
      referenced_next[i] = entry_referenced[i] | used_now[i];
      visit_next[i]      = entry_visit[i];
      due_next[i]        = entry_due[i];
      pinned_next[i]     = entry_pinned[i];
      row_next[i]        = entry_row[i];
      data_next[i]       = entry_data[i];
      data_load[i]       = 1'b0;
      head_after         = entry_data[i].head;
      list_after         = entry_data[i].list_valid;
      append_here        = append_live_hit[i];
      visit_set          = 1'b0;
      visit_due_set      = 1'b0;
      reached            = reached_live[i];

      if (clear_reference & evict_candidate[i]) begin
        referenced_next[i] = 1'b0;
      end

      case (entry_state[i])
        ENTRY_READING: begin
          state_next[i] = ENTRY_LIVE;
          data_next[i]  = filled;
          data_load[i]  = 1'b1;
          dirty_next[i] = (fill_total != 26'd0);
          visit_next[i] = fill_row.list_valid & (fill_visit_set | fill_visit | restore_hit[i]);
          due_next[i]   = fill_visit_set & fill_row.exact;
        end

        ENTRY_LIVE: begin
          if (!(evict & (victim == INDEX_BITS'(i)))) begin
            data_next[i].count = count_live[i];

            // Apply a finished walk. The walker sees every link made before the edge at which it
            // decided, so the only successor it can miss is the entry appended at that edge, the tail now.
            if (done_hit[i]) begin
              pinned_next[i] = 1'b0;
              if (!done_empty) begin
                head_after = done_entry;
                list_after = 1'b1;
              end else if (done_tail_match) begin
                list_after = 1'b0;
              end else begin
                head_after = entry_data[i].tail;
                list_after = 1'b1;
              end
            end

            // Apply an append, which starts an empty list
            data_next[i].head       = head_after;
            data_next[i].list_valid = list_after;
            if (append_here) begin
              data_next[i].tail       = append_entry;
              data_next[i].list_valid = 1'b1;
              if (!list_after) begin
                data_next[i].head = append_entry;
              end
            end

            // Keep the distance to the head's threshold
            if (append_here & !list_after) begin
              visit_set                = append_check[i].due;
              visit_due_set            = append_check[i].due;
              data_next[i].distance    = append_check[i].distance;
              data_next[i].exact       = append_check[i].exact;
            end else if (done_hit[i] & !done_empty) begin
              visit_set                = done_check.due;
              visit_due_set            = done_check.due;
              data_next[i].distance    = done_check.distance;
              data_next[i].exact       = done_check.exact;
            end else if (done_hit[i]) begin
              visit_set                = list_after;
            end else if (entry_data[i].list_valid & !entry_pinned[i] & applied[i]) begin
              if (reached) begin
                visit_set              = 1'b1;
                visit_due_set          = entry_data[i].exact;
              end else begin
                data_next[i].distance  = distance_live[i];
              end
            end

            data_load[i]  = applied[i] | done_hit[i] | append_here;
            dirty_next[i] = entry_dirty[i] | data_load[i];

            if (dispatch_hit[i]) begin
              pinned_next[i] = 1'b1;
              visit_next[i]  = 1'b0;
              due_next[i]    = 1'b0;
            end else begin
              visit_next[i]  = data_next[i].list_valid & (entry_visit[i] | visit_set | restore_hit[i]);
              due_next[i]    = data_next[i].list_valid & (entry_due[i] | visit_due_set);
            end
          end
        end

        default: begin
        end
      endcase

      // Load a new row into a free entry or the victim. A row counts as referenced only once
      // it is hit again, so a row read for one event leaves before the rows that keep taking completions.
      if (allocate & (allocate_index == INDEX_BITS'(i))) begin
        state_next[i]      = ENTRY_READING;
        row_next[i]        = allocate_row;
        dirty_next[i]      = 1'b0;
        referenced_next[i] = 1'b0;
        visit_next[i]      = 1'b0;
        due_next[i]        = 1'b0;
        pinned_next[i]     = 1'b0;
      end
    end
  end

  // Control state
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= ENTRY_FREE;
      end
      entry_dirty      <= '0;
      entry_referenced <= '0;
      entry_visit      <= '0;
      entry_due        <= '0;
      entry_pinned     <= '0;
      hand             <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= state_next[i];
      end
      entry_dirty      <= dirty_next;
      entry_referenced <= referenced_next;
      entry_visit      <= visit_next;
      entry_due        <= due_next;
      entry_pinned     <= pinned_next;
      if (evict) begin
        hand <= (victim == INDEX_BITS'(ENTRIES - 1)) ? '0 : victim + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_row[i] <= row_next[i];
    end
    if (allocate) begin
      fill_index     <= allocate_index;
      fill_increment <= merge_increment;
      fill_visit     <= restore_merge;
    end
  end

  // Gate each entry's row, which loads only when an op reaches it
  for (genvar i = 0; i < ENTRIES; i++) begin : entry_gate
    logic gated_clock;
    row_t data;

    tae_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_load[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      data <= data_next[i];
    end

    assign entry_data[i] = data;
  end

  // Restore a pending row once the bank has no visit of its own waiting
  logic [7:0]      pending_group_any;
  logic [7:0][3:0] pending_group_first;
  logic [2:0]      pending_group_pick;

  // Search in eight groups of sixteen, so the search is a tree
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      pending_group_any[g]   = |pending[g*16 +: 16];
      pending_group_first[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (pending[g*16 + i]) begin
          pending_group_first[g] = 4'(i);
        end
      end
    end
    pending_group_pick = '0;
    for (int g = 7; g >= 0; g--) begin
      if (pending_group_any[g]) begin
        pending_group_pick = 3'(g);
      end
    end
    restore_pick_valid = |pending_group_any;
    restore_pick       = {pending_group_pick, pending_group_first[pending_group_pick]};
  end

  assign restore_load = enable & !restore_valid & restore_pick_valid & !(|visit_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending       <= '0;
      restore_valid <= 1'b0;
    end else begin
      if (restore_served) begin
        pending[restore_row] <= 1'b0;
        restore_valid        <= 1'b0;
      end
      if (evict & |(entry_visit & victim_select)) begin
        pending[victim_row] <= 1'b1;
      end
      if (restore_load) begin
        restore_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restore_load) begin
      restore_row <= restore_pick;
    end
  end

  // Entries that the dispatcher may take
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      visit_ready[i] = live[i] & entry_visit[i] & !entry_pinned[i];
      visit_due[i]   = entry_due[i];
      entry_head[i]  = entry_data[i].head;
    end
  end

endmodule
