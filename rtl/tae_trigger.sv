// Trigger manager
module tae_trigger
  import tae_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             cfg_release_enable,

  input  logic             post_valid,
  input  atomic_t          post_atomic,
  input  logic [7:0]       post_counter,
  input  logic [31:0]      post_threshold,
  output logic             post_ready,

  output logic             rel_valid,
  output atomic_t          rel_atomic,
  input  logic             rel_ready,

  output logic             full_valid,
  output error_t           full_error,
  input  logic             full_ready,

  output logic [9:0]       entries_in_use,
  output logic             init_done,

  input  logic             start_valid,
  input  logic [1:0]       start_slot,
  input  logic [8:0]       start_entry,
  input  logic             start_due,
  input  logic [3:0][31:0] slot_count,

  input  logic             link_valid,
  input  logic [8:0]       link_from,
  input  logic [8:0]       link_to,

  output logic             append_valid,
  output logic [7:0]       append_counter,
  output logic [8:0]       append_entry,
  output logic [31:0]      append_threshold,
  input  logic             append_ready,

  output logic             done_valid,
  output logic [1:0]       done_slot,
  output logic             done_empty,
  output logic [8:0]       done_entry,
  output logic [31:0]      done_threshold
);

  localparam int ENTRIES     = 512;
  localparam int START_DEPTH = 4;
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    atomic_t     atomic;
    logic [7:0]  counter;
    logic [31:0] threshold;
  } post_t;

  typedef struct packed {
    logic [1:0] slot;
    logic [8:0] entry;
    logic       due;
  } start_t;

  typedef struct packed {
    logic       valid;
    logic [8:0] entry;
  } next_t;

  // Descriptor row, with the top 22 bits written as zero
  typedef struct packed {
    logic [21:0] reserved;
    logic [7:0]  completion_counter;
    logic        completion_enable;
    logic [31:0] threshold;
    logic [15:0] tag;
    logic [3:0]  opcode;
    logic [44:0] word_addr;
  } descriptor_t;

  // Operand row
  typedef struct packed {
    logic [63:0] compare;
    logic [63:0] operand;
  } operands_t;


  // Post skid buffer
  logic  post_ready_q;
  logic  post_head_valid;
  post_t post_head;
  logic  post_spare_valid;
  post_t post_spare;
  logic  post_accept;
  logic  post_pop;
  logic  post_head_free;
  logic  post_head_load;
  logic  post_spare_load;
  logic  post_spare_next;
  post_t post_in;
  logic  post_head_clock;
  logic  post_spare_clock;

  assign post_ready      = post_ready_q;
  assign post_in         = '{atomic: post_atomic, counter: post_counter, threshold: post_threshold};
  assign post_accept     = post_valid & post_ready_q;
  assign post_head_free  = !post_head_valid | post_pop;
  assign post_head_load  = post_head_free & (post_spare_valid | post_accept);
  assign post_spare_load = post_accept & (!post_head_free | post_spare_valid);
  assign post_spare_next = post_spare_load | (post_spare_valid & !post_head_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      post_head_valid  <= 1'b0;
      post_spare_valid <= 1'b0;
      post_ready_q     <= 1'b0;
    end else begin
      if (post_head_free) begin
        post_head_valid <= post_spare_valid | post_accept;
      end
      post_spare_valid <= post_spare_next;
      post_ready_q     <= !post_spare_next;
    end
  end

  tae_clock_gate u_post_head_gate (
    .clk         (clk),
    .enable      (post_head_load),
    .test_enable (scan_en),
    .gated_clk   (post_head_clock)
  );

  always_ff @(posedge post_head_clock) begin
    post_head <= post_spare_valid ? post_spare : post_in;
  end

  tae_clock_gate u_post_spare_gate (
    .clk         (clk),
    .enable      (post_spare_load),
    .test_enable (scan_en),
    .gated_clk   (post_spare_clock)
  );

  always_ff @(posedge post_spare_clock) begin
    post_spare <= post_in;
  end

  // Entry table
  logic [ENTRIES-1:0] in_use;
  logic [9:0]         in_use_count;
  logic [ENTRIES-1:0] next_valid;
  logic [8:0]         next_entry [ENTRIES];
  logic [255:0]       tail_bank;
  logic [7:0]         load_counter;
  logic               head_tail_bank;
  logic [1:0]         candidate_valid;
  logic [1:0][7:0]    candidate;

  // Descriptor and operand banks
  logic [1:0]         bank_read;
  logic [1:0][7:0]    bank_read_addr;
  logic [1:0]         bank_write;
  logic [1:0]         sram_enable;
  logic [1:0][7:0]    sram_addr;
  descriptor_t        desc_wdata;
  operands_t          oper_wdata;
  descriptor_t [1:0]  desc_rdata;
  operands_t [1:0]    oper_rdata;

  // Walker
  logic               visit_valid;
  logic [1:0]         visit_slot;
  logic [8:0]         visit_head;
  logic               visit_pair;
  logic [8:0]         visit_second;
  logic [8:0]         visit_last;
  logic               paused_valid;
  logic [1:0]         paused_slot;
  logic [8:0]         paused_entry;

  start_t             start_queue [START_DEPTH];
  logic [$clog2(START_DEPTH):0] start_count;
  start_t             start_in;
  start_t             start_head;
  logic               start_available;

  next_t              last_next;
  next_t              start_next;

  logic               head_bank;
  // The reserved descriptor bits are read back but never used
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t        head_descriptor;
  descriptor_t        second_descriptor;
  /* verilator lint_on UNUSEDSIGNAL */
  operands_t          head_operands;
  operands_t          second_operands;
  atomic_t            head_atomic;
  atomic_t            second_atomic;
  logic [31:0]        visit_count;
  logic               head_due;
  logic               second_due;
  logic               release_head;
  logic               release_second;
  logic               chain;
  logic               walk_end;

  logic [$clog2(QUEUE_DEPTH):0] queue_count;
  logic [$clog2(QUEUE_DEPTH)+1:0] queue_need;
  logic               room;
  logic               can_issue;
  logic               chain_issue;
  logic               paused_issue;
  logic               walker_free;
  logic               start_issue;
  logic               start_pair;
  logic               issue;
  logic [1:0]         issue_slot;
  logic [8:0]         issue_head;
  logic               issue_pair;
  logic [8:0]         issue_second;

  // Post placement
  logic               table_full;
  logic               reject;
  logic [1:0]         avoid;
  logic               preferred_bank;
  logic               write_bank;
  logic               append_free;
  logic               write_go;
  logic [8:0]         write_entry;
  logic               full_valid_q;
  error_t             full_error_q;
  logic               append_valid_q;
  logic               init_done_q;

  // Look up successors, with the link arriving this cycle forwarded
  always_comb begin
    last_next.valid  = next_valid[visit_last];
    last_next.entry  = next_entry[visit_last];
    start_next.valid = next_valid[start_head.entry];
    start_next.entry = next_entry[start_head.entry];
    if (link_valid & (link_from == visit_last)) begin
      last_next.valid = 1'b1;
      last_next.entry = link_to;
    end
    if (link_valid & (link_from == start_head.entry)) begin
      start_next.valid = 1'b1;
      start_next.entry = link_to;
    end
  end

  // Take starts from the queue, or straight from the counter unit when it is empty
  assign start_in        = '{slot: start_slot, entry: start_entry, due: start_due};
  assign start_available = (start_count != '0) | start_valid;
  assign start_head      = (start_count != '0) ? start_queue[0] : start_in;

  // Compare both visited thresholds with the live count
  assign head_bank         = visit_head[8];
  assign head_descriptor   = desc_rdata[head_bank];
  assign second_descriptor = desc_rdata[!head_bank];
  assign visit_count       = slot_count[visit_slot];
  assign head_due          = ((visit_count - head_descriptor.threshold) < 32'h8000_0000);
  assign second_due        = ((visit_count - second_descriptor.threshold) < 32'h8000_0000);

  assign release_head   = visit_valid & head_due;
  assign release_second = release_head & visit_pair & second_due;
  assign chain          = release_head & (!visit_pair | second_due) & last_next.valid;
  assign walk_end       = visit_valid & !chain;

  // Issue only with room for a pair behind everything already decided
  assign queue_need  = ($clog2(QUEUE_DEPTH)+2)'(queue_count)
                     + ($clog2(QUEUE_DEPTH)+2)'(visit_valid)
                     + ($clog2(QUEUE_DEPTH)+2)'(visit_valid & visit_pair)
                     - ($clog2(QUEUE_DEPTH)+2)'(rel_valid & rel_ready)
                     + ($clog2(QUEUE_DEPTH)+2)'(2);
  assign room        = (queue_need <= ($clog2(QUEUE_DEPTH)+2)'(QUEUE_DEPTH));
  assign can_issue   = cfg_release_enable & room;

  assign chain_issue  = chain & can_issue;
  assign paused_issue = paused_valid & can_issue;
  assign walker_free  = visit_valid ? walk_end : !paused_valid;
  assign start_issue  = walker_free & start_available & can_issue;

  // Read the next entry with the head when the head is known due and the banks differ
  assign start_pair   = start_head.due & start_next.valid & (start_next.entry[8] != start_head.entry[8]);

  assign issue        = chain_issue | paused_issue | start_issue;
  assign issue_pair   = start_issue & start_pair;
  assign issue_second = start_next.entry;

  always_comb begin
    if (chain_issue) begin
      issue_slot = visit_slot;
      issue_head = last_next.entry;
    end else if (paused_issue) begin
      issue_slot = paused_slot;
      issue_head = paused_entry;
    end else begin
      issue_slot = start_head.slot;
      issue_head = start_head.entry;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b]      = (issue & (issue_head[8] == 1'(b))) | (issue_pair & (issue_second[8] == 1'(b)));
      bank_read_addr[b] = (issue_head[8] == 1'(b)) ? issue_head[7:0] : issue_second[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      visit_valid  <= 1'b0;
      paused_valid <= 1'b0;
    end else begin
      visit_valid <= issue;
      if (chain & !can_issue) begin
        paused_valid <= 1'b1;
      end else if (paused_issue) begin
        paused_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      visit_slot   <= issue_slot;
      visit_head   <= issue_head;
      visit_pair   <= issue_pair;
      visit_second <= issue_second;
      visit_last   <= issue_pair ? issue_second : issue_head;
    end
    if (chain & !can_issue) begin
      paused_slot  <= visit_slot;
      paused_entry <= last_next.entry;
    end
  end

  // Start queue
  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= '0;
    end else begin
      start_count <= start_count
                   + ($clog2(START_DEPTH)+1)'(start_valid & !(start_issue & (start_count == '0)))
                   - ($clog2(START_DEPTH)+1)'(start_issue & (start_count != '0));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < START_DEPTH; i++) begin
      logic [$clog2(START_DEPTH):0] kept;
      kept = start_count - ($clog2(START_DEPTH)+1)'(start_issue & (start_count != '0));
      if (start_valid & (kept == ($clog2(START_DEPTH)+1)'(i)) & !(start_issue & (start_count == '0))) begin
        start_queue[i] <= start_in;
      end else if (start_issue & (start_count != '0) & (i < START_DEPTH - 1)) begin
        start_queue[i] <= start_queue[(i + 1) % START_DEPTH];
      end
    end
  end

  // Report the end of a walk
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= walk_end;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_end) begin
      done_slot <= visit_slot;
      if (!head_due) begin
        done_empty     <= 1'b0;
        done_entry     <= visit_head;
        done_threshold <= head_descriptor.threshold;
      end else if (visit_pair & !second_due) begin
        done_empty     <= 1'b0;
        done_entry     <= visit_second;
        done_threshold <= second_descriptor.threshold;
      end else begin
        done_empty     <= 1'b1;
        done_entry     <= visit_last;
        done_threshold <= head_descriptor.threshold;
      end
    end
  end

  // Released atomics
  assign head_operands   = oper_rdata[head_bank];
  assign second_operands = oper_rdata[!head_bank];
  assign head_atomic     = '{word_addr:          head_descriptor.word_addr,
                             opcode:             head_descriptor.opcode,
                             operand:            head_operands.operand,
                             compare:            head_operands.compare,
                             tag:                head_descriptor.tag,
                             completion_enable:  head_descriptor.completion_enable,
                             completion_counter: head_descriptor.completion_counter};
  assign second_atomic   = '{word_addr:          second_descriptor.word_addr,
                             opcode:             second_descriptor.opcode,
                             operand:            second_operands.operand,
                             compare:            second_operands.compare,
                             tag:                second_descriptor.tag,
                             completion_enable:  second_descriptor.completion_enable,
                             completion_counter: second_descriptor.completion_counter};

  tae_release_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_release_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_first  (release_head),
    .first       (head_atomic),
    .push_second (release_second),
    .second      (second_atomic),
    .out_valid   (rel_valid),
    .out_atomic  (rel_atomic),
    .out_ready   (rel_ready),
    .count       (queue_count)
  );

  // Place a post in the bank that the walker leaves free, alternating along its list
  assign table_full     = (in_use_count == 10'd512);
  assign reject         = post_head_valid & table_full & (!full_valid_q | full_ready);
  assign avoid[0]       = (visit_valid & last_next.valid & !last_next.entry[8]) | (paused_valid & !paused_entry[8]);
  assign avoid[1]       = (visit_valid & last_next.valid & last_next.entry[8]) | (paused_valid & paused_entry[8]);
  assign append_free    = !append_valid_q | append_ready;

  always_comb begin
    if (candidate_valid[0] & !candidate_valid[1]) begin
      preferred_bank = 1'b0;
    end else if (candidate_valid[1] & !candidate_valid[0]) begin
      preferred_bank = 1'b1;
    end else if (avoid[0] & !avoid[1]) begin
      preferred_bank = 1'b1;
    end else if (avoid[1] & !avoid[0]) begin
      preferred_bank = 1'b0;
    end else begin
      preferred_bank = !head_tail_bank;
    end
  end

  // Fall back to the other bank when the walker reads the preferred one
  assign write_bank  = bank_read[preferred_bank] ? !preferred_bank : preferred_bank;
  assign write_go    = post_head_valid & !table_full & candidate_valid[write_bank]
                     & !bank_read[write_bank] & append_free;
  assign write_entry = {write_bank, candidate[write_bank]};
  assign post_pop    = reject | write_go;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b]  = write_go & (write_bank == 1'(b));
      sram_enable[b] = bank_read[b] | bank_write[b];
      sram_addr[b]   = bank_read[b] ? bank_read_addr[b] : candidate[b];
    end
  end

  assign desc_wdata = '{reserved:           '0,
                        completion_counter: post_head.atomic.completion_counter,
                        completion_enable:  post_head.atomic.completion_enable,
                        threshold:          post_head.threshold,
                        tag:                post_head.atomic.tag,
                        opcode:             post_head.atomic.opcode,
                        word_addr:          post_head.atomic.word_addr};
  assign oper_wdata = '{compare: post_head.atomic.compare, operand: post_head.atomic.operand};

  tae_sram_256x128 desc_sram [1:0] (
    .clk   (clk),
    .enable(sram_enable),
    .write (bank_write),
    .addr  (sram_addr),
    .wdata ({desc_wdata, desc_wdata}),
    .rdata (desc_rdata)
  );

  tae_sram_256x128 oper_sram [1:0] (
    .clk   (clk),
    .enable(sram_enable),
    .write (bank_write),
    .addr  (sram_addr),
    .wdata ({oper_wdata, oper_wdata}),
    .rdata (oper_rdata)
  );

  // Table full answer
  always_ff @(posedge clk) begin
    if (rst) begin
      full_valid_q <= 1'b0;
    end else if (reject) begin
      full_valid_q <= 1'b1;
    end else if (full_ready) begin
      full_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reject) begin
      full_error_q.tag    <= post_head.atomic.tag;
      full_error_q.opcode <= post_head.atomic.opcode;
      full_error_q.status <= STATUS_TABLE_FULL;
    end
  end

  assign full_valid = full_valid_q;
  assign full_error = full_error_q;

  // Append to the counter's list
  always_ff @(posedge clk) begin
    if (rst) begin
      append_valid_q <= 1'b0;
    end else if (write_go) begin
      append_valid_q <= 1'b1;
    end else if (append_ready) begin
      append_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      append_counter   <= post_head.counter;
      append_entry     <= write_entry;
      append_threshold <= post_head.threshold;
    end
  end

  assign append_valid = append_valid_q;

  // Entries in use
  always_ff @(posedge clk) begin
    if (rst) begin
      in_use       <= '0;
      in_use_count <= '0;
      tail_bank    <= '0;
    end else begin
      if (release_head) begin
        in_use[visit_head] <= 1'b0;
      end
      if (release_second) begin
        in_use[visit_second] <= 1'b0;
      end
      for (int b = 0; b < 2; b++) begin
        if (bank_write[b]) begin
          in_use[{1'(b), candidate[b]}] <= 1'b1;
        end
      end
      if (write_go) begin
        tail_bank[post_head.counter] <= write_bank;
      end
      in_use_count <= in_use_count + 10'(write_go) - 10'(release_head) - 10'(release_second);
    end
  end

  // Look up the tail bank of a post's counter as the post becomes the head
  // A write of the leaving head to the same counter at this edge is taken over directly. The table
  // changes only when the head leaves, so the value stays exact while the head waits.
  assign load_counter = post_spare_valid ? post_spare.counter : post_in.counter;

  always_ff @(posedge post_head_clock) begin
    if (write_go & (post_head.counter == load_counter)) begin
      head_tail_bank <= write_bank;
    end else begin
      head_tail_bank <= tail_bank[load_counter];
    end
  end

  assign entries_in_use = in_use_count;

  // Keep one free entry ready in each bank
  for (genvar b = 0; b < 2; b++) begin : free_pick
    logic [255:0] free_bits;
    logic [255:0] exclude;
    logic         found;
    logic [7:0]   first;

    always_comb begin
      exclude = '0;
      if (candidate_valid[b]) begin
        exclude[candidate[b]] = 1'b1;
      end
      free_bits = ~in_use[b*256 +: 256] & ~exclude;
    end

    // Find the lowest free entry in two levels of sixteen, so the search is a tree
    logic [15:0]      group_any;
    logic [15:0][3:0] group_first;
    logic [3:0]       group_pick;

    always_comb begin
      for (int g = 0; g < 16; g++) begin
        group_any[g]   = |free_bits[g*16 +: 16];
        group_first[g] = '0;
        for (int i = 15; i >= 0; i--) begin
          if (free_bits[g*16 + i]) begin
            group_first[g] = 4'(i);
          end
        end
      end
      group_pick = '0;
      for (int g = 15; g >= 0; g--) begin
        if (group_any[g]) begin
          group_pick = 4'(g);
        end
      end
      found = |group_any;
      first = {group_pick, group_first[group_pick]};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        candidate_valid[b] <= 1'b0;
      end else if (bank_write[b] | !candidate_valid[b]) begin
        candidate_valid[b] <= found;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_write[b] | !candidate_valid[b]) begin
        candidate[b] <= first;
      end
    end
  end

  // Successor pointers. A link to an entry that was released meanwhile is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= '0;
    end else begin
      if (link_valid & in_use[link_from]) begin
        next_valid[link_from] <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (bank_write[b]) begin
          next_valid[{1'(b), candidate[b]}] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : next_pointer
    logic       gated_clock;
    logic [8:0] pointer;

    tae_clock_gate u_gate (
      .clk         (clk),
      .enable      (link_valid & (link_from == 9'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      pointer <= link_to;
    end

    assign next_entry[i] = pointer;
  end

  // Ready once the first free entries are picked
  always_ff @(posedge clk) begin
    if (rst) begin
      init_done_q <= 1'b0;
    end else if (candidate_valid[0]) begin
      init_done_q <= 1'b1;
    end
  end

  assign init_done = init_done_q;

endmodule
