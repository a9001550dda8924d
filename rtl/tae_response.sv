// Response unit
module tae_response
  import tae_pkg::*;
#(
  parameter int STREAM_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cfg_completion_enable,

  input  logic         result_a_valid,
  input  result_t      result_a,
  input  logic         result_b_valid,
  input  result_t      result_b,

  input  logic         error_valid,
  input  error_t       error,
  output logic         error_ready,

  input  logic         full_valid,
  input  error_t       full_error,
  output logic         full_ready,

  output logic [1:0]   rsp_stop,

  output logic         rsp0_valid,
  input  logic         rsp0_ready,
  output logic [95:0]  rsp0_data,

  output logic         rsp1_valid,
  input  logic         rsp1_ready,
  output logic [95:0]  rsp1_data,

  output logic [1:0]   cpl_valid,
  output logic [7:0]   cpl_counter0,
  output logic [7:0]   cpl_counter1,
  input  logic         cpl_stop,

  output logic [31:0]  executed_count,
  output logic [31:0]  error_count
);

  localparam int ERROR_DEPTH      = 4;
  localparam int ERROR_INDEX_BITS = $clog2(ERROR_DEPTH);
  localparam int ERROR_COUNT_BITS = $clog2(ERROR_DEPTH + 1);

  typedef logic [ERROR_INDEX_BITS-1:0] error_index_t;
  typedef logic [ERROR_COUNT_BITS-1:0] error_count_t;

  logic [1:0]   a_to_stream;
  logic [1:0]   b_to_stream;
  logic [1:0]   first_valid;
  logic [1:0]   second_valid;
  result_t      first_result [2];

  logic [1:0]   head_valid;
  logic [63:0]  head_old_value [2];
  logic [15:0]  head_tag [2];
  logic [3:0]   head_opcode [2];
  logic [1:0]   head_pop;
  logic [7:0]   cpl_counter [2];

  error_t       error_slots [ERROR_DEPTH];
  error_index_t error_write_index;
  error_index_t error_read_index;
  error_count_t error_level;
  error_count_t error_level_next;
  logic         error_take;
  logic         full_take;
  logic         error_head_valid;
  logic         error_pop;

  logic         rsp0_load;
  logic         rsp0_pick_error;
  logic         rsp0_last_error;
  logic [63:0]  rsp0_old_value;
  logic [15:0]  rsp0_tag;
  logic [3:0]   rsp0_opcode;
  logic [2:0]   rsp0_status;
  logic         rsp1_load;
  logic [63:0]  rsp1_old_value;
  logic [15:0]  rsp1_tag;
  logic [3:0]   rsp1_opcode;

  // Route each result to the stream of its source
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      a_to_stream[s]  = result_a_valid & (result_a.source == 1'(s));
      b_to_stream[s]  = result_b_valid & (result_b.source == 1'(s));
      first_valid[s]  = a_to_stream[s] | b_to_stream[s];
      second_valid[s] = a_to_stream[s] & b_to_stream[s];
      first_result[s] = a_to_stream[s] ? result_a : result_b;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_stream
    tae_response_fifo #(
      .DEPTH (STREAM_DEPTH)
    ) u_fifo (
      .clk                   (clk),
      .rst                   (rst),
      .scan_en               (scan_en),
      .cfg_completion_enable (cfg_completion_enable),
      .first_valid           (first_valid[s]),
      .first                 (first_result[s]),
      .second_valid          (second_valid[s]),
      .second                (result_b),
      .head_valid            (head_valid[s]),
      .head_old_value        (head_old_value[s]),
      .head_tag              (head_tag[s]),
      .head_opcode           (head_opcode[s]),
      .head_pop              (head_pop[s]),
      .stop                  (rsp_stop[s]),
      .cpl_valid             (cpl_valid[s]),
      .cpl_counter           (cpl_counter[s]),
      .cpl_stop              (cpl_stop)
    );
  end

  assign cpl_counter0 = cpl_counter[0];
  assign cpl_counter1 = cpl_counter[1];

  // Queue the error channels
  // Both readies leave room for one error from each channel at the next edge.
  assign error_take       = error_valid & error_ready;
  assign full_take        = full_valid & full_ready;
  assign error_head_valid = (error_level != '0);
  assign error_level_next = error_level + error_count_t'(error_take) + error_count_t'(full_take)
                          - error_count_t'(error_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_write_index <= '0;
      error_read_index  <= '0;
      error_level       <= '0;
      error_ready       <= 1'b0;
      full_ready        <= 1'b0;
    end else begin
      error_write_index <= error_write_index + error_index_t'(error_take) + error_index_t'(full_take);
      error_read_index  <= error_read_index + error_index_t'(error_pop);
      error_level       <= error_level_next;
      error_ready       <= (error_level_next <= error_count_t'(ERROR_DEPTH - 2));
      full_ready        <= (error_level_next <= error_count_t'(ERROR_DEPTH - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (error_take) begin
      error_slots[error_write_index] <= error;
    end
    if (full_take) begin
      error_slots[error_write_index + error_index_t'(error_take)] <= full_error;
    end
  end

  // Load the rsp0 register, alternating between results and errors
  assign rsp0_load       = (~rsp0_valid | rsp0_ready) & (head_valid[0] | error_head_valid);
  assign rsp0_pick_error = error_head_valid & (~head_valid[0] | ~rsp0_last_error);
  assign head_pop[0]     = rsp0_load & ~rsp0_pick_error;
  assign error_pop       = rsp0_load & rsp0_pick_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp0_valid      <= 1'b0;
      rsp0_last_error <= 1'b0;
    end else begin
      if (rsp0_load) begin
        rsp0_valid      <= 1'b1;
        rsp0_last_error <= rsp0_pick_error;
      end else if (rsp0_ready) begin
        rsp0_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp0_load) begin
      if (rsp0_pick_error) begin
        rsp0_old_value <= '0;
        rsp0_tag       <= error_slots[error_read_index].tag;
        rsp0_opcode    <= error_slots[error_read_index].opcode;
        rsp0_status    <= error_slots[error_read_index].status;
      end else begin
        rsp0_old_value <= head_old_value[0];
        rsp0_tag       <= head_tag[0];
        rsp0_opcode    <= head_opcode[0];
        rsp0_status    <= STATUS_OK;
      end
    end
  end

  // Load the rsp1 register
  assign rsp1_load   = (~rsp1_valid | rsp1_ready) & head_valid[1];
  assign head_pop[1] = rsp1_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp1_valid <= 1'b0;
    end else if (rsp1_load) begin
      rsp1_valid <= 1'b1;
    end else if (rsp1_ready) begin
      rsp1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp1_load) begin
      rsp1_old_value <= head_old_value[1];
      rsp1_tag       <= head_tag[1];
      rsp1_opcode    <= head_opcode[1];
    end
  end

  // Form the response words
  assign rsp0_data = {8'd0, 1'b0, rsp0_status, rsp0_opcode, rsp0_tag, rsp0_old_value};
  assign rsp1_data = {8'd0, 1'b1, STATUS_OK, rsp1_opcode, rsp1_tag, rsp1_old_value};

  // Count executed and rejected commands
  // The error takes come from the west edge late in the cycle, so they are
  // registered here and counted one edge later.
  logic        error_counted;
  logic        full_counted;
  logic [31:0] error_count_one;
  logic [31:0] error_count_two;

  assign error_count_one = error_count + 32'd1;
  assign error_count_two = error_count + 32'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      executed_count <= '0;
      error_count    <= '0;
      error_counted  <= 1'b0;
      full_counted   <= 1'b0;
    end else begin
      executed_count <= executed_count + 32'(result_a_valid) + 32'(result_b_valid);
      error_counted  <= error_take;
      full_counted   <= full_take;
      if (error_counted & full_counted) begin
        error_count <= error_count_two;
      end else if (error_counted | full_counted) begin
        error_count <= error_count_one;
      end
    end
  end

endmodule
