// Response stream FIFO
module tae_response_fifo
  import tae_pkg::*;
#(
  parameter int DEPTH      = 24,
  parameter int STOP_LEVEL = DEPTH - 14
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cfg_completion_enable,

  input  logic        first_valid,
  input  result_t     first,
  input  logic        second_valid,
  input  result_t     second,

  output logic        head_valid,
  output logic [63:0] head_old_value,
  output logic [15:0] head_tag,
  output logic [3:0]  head_opcode,
  input  logic        head_pop,

  output logic        stop,

  output logic        cpl_valid,
  output logic [7:0]  cpl_counter,
  input  logic        cpl_stop
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  typedef struct packed {
    logic [63:0] old_value;
    logic [15:0] tag;
    logic [3:0]  opcode;
    logic        completion;
    logic [7:0]  counter;
  } slot_t;

  function automatic index_t step(input index_t index);
    return (index == index_t'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  slot_t        slots [DEPTH];
  logic [DEPTH-1:0] slot_write;
  logic [DEPTH-1:0] slot_clk;
  slot_t        first_slot;
  slot_t        second_slot;
  slot_t        bank_data [2];
  slot_t        completion_slot;
  slot_t        head_slot;

  index_t       write_index;
  index_t       write_index_second;
  index_t       read_index;
  index_t       completion_index;
  count_t       count;
  count_t       cleared;
  count_t       count_next;
  count_t       written;
  count_t       count_kept;
  logic         stop_kept;
  logic         stop_popped;

  logic         pending;
  logic         candidate_exists;
  logic         candidate_completion;
  logic [7:0]   candidate_counter;
  logic         advance;
  logic         send;
  logic         unused_source;

  // Shape the incoming results
  always_comb begin
    first_slot.old_value  = first.old_value;
    first_slot.tag        = first.tag;
    first_slot.opcode     = first.opcode;
    first_slot.completion = first.completion_enable & cfg_completion_enable;
    first_slot.counter    = first.completion_counter;

    second_slot.old_value  = second.old_value;
    second_slot.tag        = second.tag;
    second_slot.opcode     = second.opcode;
    second_slot.completion = second.completion_enable & cfg_completion_enable;
    second_slot.counter    = second.completion_counter;
  end

  assign unused_source = first.source ^ second.source;

  // Write up to two slots
  assign write_index_second = step(write_index);

  // The two slots written at one edge differ in parity because DEPTH is even,
  // so each parity bank takes its data through a single select.
  assign bank_data[0]       = write_index[0] ? second_slot : first_slot;
  assign bank_data[1]       = write_index[0] ? first_slot : second_slot;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_write[i] = (first_valid & (write_index == index_t'(i)))
                    | (second_valid & (write_index_second == index_t'(i)));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    tae_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    slot_t stored;

    always_ff @(posedge slot_clk[i]) begin
      stored <= bank_data[i % 2];
    end

    assign slots[i] = stored;
  end

  // Read the slots at the completion and read pointers
  // The selects are AND-OR trees over a decoded pointer, so that a DEPTH that
  // is not a power of two leaves no pointer code undefined.
  always_comb begin
    completion_slot = '0;
    head_slot       = '0;
    for (int i = 0; i < DEPTH; i++) begin
      completion_slot |= slots[i] & {$bits(slot_t){completion_index == index_t'(i)}};
      head_slot       |= slots[i] & {$bits(slot_t){read_index == index_t'(i)}};
    end
  end

  // Clear slots in order, sending their completions
  assign pending = (cleared != count);

  always_comb begin
    if (pending) begin
      candidate_exists     = 1'b1;
      candidate_completion = completion_slot.completion;
      candidate_counter    = completion_slot.counter;
    end else begin
      candidate_exists     = first_valid;
      candidate_completion = first_slot.completion;
      candidate_counter    = first_slot.counter;
    end
    advance = candidate_exists & (~candidate_completion | ~cpl_stop);
    send    = advance & candidate_completion;
  end

  // Update the pointers and the stop flag
  // Stop rises with room left for two results at the next edge and the twelve
  // that the scoreboard may still deliver after it sees stop.
  assign written    = count_t'(first_valid) + count_t'(second_valid);
  assign count_kept = count + written;
  assign count_next = head_pop ? count_kept - 1'b1 : count_kept;

  // Form stop for both values of the pop, which follows the host's ready late in the cycle
  assign stop_kept   = (count_kept > count_t'(STOP_LEVEL));
  assign stop_popped = (count_kept > count_t'(STOP_LEVEL + 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index      <= '0;
      read_index       <= '0;
      completion_index <= '0;
      count            <= '0;
      cleared          <= '0;
      stop             <= 1'b0;
      cpl_valid        <= 1'b0;
    end else begin
      if (second_valid) begin
        write_index <= step(write_index_second);
      end else if (first_valid) begin
        write_index <= write_index_second;
      end
      if (head_pop) begin
        read_index <= step(read_index);
      end
      if (advance) begin
        completion_index <= step(completion_index);
      end
      count     <= count_next;
      cleared   <= cleared + count_t'(advance) - count_t'(head_pop);
      stop      <= head_pop ? stop_popped : stop_kept;
      cpl_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cpl_counter <= candidate_counter;
    end
  end

  // Present the oldest cleared slot
  // A slot is shown only after its completion has gone out, so a counter is
  // incremented no later than the edge that shows the response.
  assign head_valid     = (cleared != '0);
  assign head_old_value = head_slot.old_value;
  assign head_tag       = head_slot.tag;
  assign head_opcode    = head_slot.opcode;

endmodule
