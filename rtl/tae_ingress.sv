// Command ingress
module tae_ingress
  import tae_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          port_enable,

  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [255:0]  cmd_data,

  output logic          exec_valid,
  output atomic_t       exec_atomic,
  input  logic          exec_ready,

  output logic          post_valid,
  output atomic_t       post_atomic,
  output logic [7:0]    post_counter,
  output logic [31:0]   post_threshold,
  input  logic          post_ready,

  output logic          error_valid,
  output error_t        error,
  input  logic          error_ready
);

  typedef struct packed {
    atomic_t     atomic;
    logic [7:0]  counter;
    logic [31:0] threshold;
    logic [1:0]  status;
  } entry_t;

  entry_t incoming;
  entry_t head;
  entry_t skid;

  logic   incoming_exec;
  logic   incoming_post;
  logic   incoming_error;
  logic   bad_opcode;
  logic   misaligned;

  logic   head_exec;
  logic   head_post;
  logic   head_error;
  logic   skid_valid;
  logic   skid_exec;
  logic   skid_post;
  logic   skid_error;
  logic   ready_q;

  logic   accept;
  logic   head_valid;
  logic   head_leaves;
  logic   head_open;
  logic   head_load;
  logic   skid_load;
  logic   skid_valid_next;
  logic   head_valid_next;
  logic   head_clk;
  logic   skid_clk;
  logic   unused_reserved;

  // Decode the command word
  always_comb begin
    incoming.atomic.word_addr          = cmd_data[51:7];
    incoming.atomic.opcode             = cmd_data[3:0];
    incoming.atomic.operand            = cmd_data[115:52];
    incoming.atomic.compare            = cmd_data[179:116];
    incoming.atomic.tag                = cmd_data[195:180];
    incoming.atomic.completion_enable  = cmd_data[237];
    incoming.atomic.completion_counter = cmd_data[245:238];
    incoming.counter                   = cmd_data[204:197];
    incoming.threshold                 = cmd_data[236:205];

    bad_opcode = cmd_data[3] & (cmd_data[2] | cmd_data[1]);
    misaligned = |cmd_data[6:4];
    incoming.status = bad_opcode ? STATUS_BAD_OPCODE[1:0] : STATUS_MISALIGNED[1:0];

    incoming_error = bad_opcode | misaligned;
    incoming_post  = ~incoming_error & cmd_data[196];
    incoming_exec  = ~incoming_error & ~cmd_data[196];
  end

  assign unused_reserved = ^cmd_data[255:246];

  // Advance the skid buffer
  assign accept      = cmd_valid & cmd_ready;
  assign head_valid  = head_exec | head_post | head_error;
  assign head_leaves = (head_exec & exec_ready) | (head_post & post_ready) | (head_error & error_ready);
  assign head_open   = ~head_valid | head_leaves;
  assign head_load   = head_open & (skid_valid | accept);
  assign skid_load   = accept & (skid_valid | ~head_open);

  always_comb begin
    if (head_open) begin
      skid_valid_next = skid_valid & accept;
      head_valid_next = skid_valid | accept;
    end else begin
      skid_valid_next = skid_valid | accept;
      head_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_exec  <= 1'b0;
      head_post  <= 1'b0;
      head_error <= 1'b0;
      skid_valid <= 1'b0;
      skid_exec  <= 1'b0;
      skid_post  <= 1'b0;
      skid_error <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (head_open) begin
        if (skid_valid) begin
          head_exec  <= skid_exec;
          head_post  <= skid_post;
          head_error <= skid_error;
        end else begin
          head_exec  <= accept & incoming_exec;
          head_post  <= accept & incoming_post;
          head_error <= accept & incoming_error;
        end
      end
      if (skid_load) begin
        skid_exec  <= incoming_exec;
        skid_post  <= incoming_post;
        skid_error <= incoming_error;
      end
      skid_valid <= skid_valid_next;
      ready_q    <= ~(head_valid_next & skid_valid_next);
    end
  end

  // Hold the payloads
  tae_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : incoming;
  end

  tae_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  // Drive the channels from the head
  assign cmd_ready      = ready_q & port_enable;

  assign exec_valid     = head_exec;
  assign exec_atomic    = head.atomic;

  assign post_valid     = head_post;
  assign post_atomic    = head.atomic;
  assign post_counter   = head.counter;
  assign post_threshold = head.threshold;

  assign error_valid    = head_error;
  assign error.tag      = head.atomic.tag;
  assign error.opcode   = head.atomic.opcode;
  assign error.status   = {1'b0, head.status};

endmodule
