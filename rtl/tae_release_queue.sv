// Released atomic queue
module tae_release_queue
  import tae_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     push_first,
  input  atomic_t                  first,
  input  logic                     push_second,
  input  atomic_t                  second,

  output logic                     out_valid,
  output atomic_t                  out_atomic,
  input  logic                     out_ready,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  atomic_t               slot [DEPTH];
  atomic_t               slot_next [DEPTH];
  logic [DEPTH-1:0]      slot_load;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] kept;
  logic                  pop;
  logic                  valid_q;

  assign pop  = out_valid & out_ready;
  assign kept = count_q - COUNT_BITS'(pop);

  // Shift toward the head on a pop, then place the new entries behind what is kept
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_next[i] = (i < DEPTH - 1) ? slot[(i + 1) % DEPTH] : slot[i];
      slot_load[i] = pop;
      if (push_first & (kept == COUNT_BITS'(i))) begin
        slot_next[i] = first;
        slot_load[i] = 1'b1;
      end else if (push_second & (kept + 1'b1 == COUNT_BITS'(i))) begin
        slot_next[i] = second;
        slot_load[i] = 1'b1;
      end
    end
  end

  assign count_next = kept + COUNT_BITS'(push_first) + COUNT_BITS'(push_second);

  // Keep a valid flop of its own, so the output comes straight from a register
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      valid_q <= 1'b0;
    end else begin
      count_q <= count_next;
      valid_q <= (count_next != '0);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic    gated_clock;
    atomic_t data;

    tae_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      data <= slot_next[i];
    end

    assign slot[i] = data;
  end

  assign out_valid  = valid_q;
  assign out_atomic = slot[0];
  assign count      = count_q;

endmodule
