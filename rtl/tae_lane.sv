// ALU lane
module tae_lane
  import tae_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             issue_valid,
  input  logic [3:0]       issue_opcode,
  input  logic [63:0]      issue_operand,
  input  logic [63:0]      issue_compare,
  input  logic [15:0]      issue_tag,
  input  logic             issue_completion_enable,
  input  logic [7:0]       issue_completion_counter,
  input  logic             issue_source,
  input  logic             issue_chain,
  input  logic             issue_chain_peer,

  input  logic             lookup_hit,
  input  logic [1:0]       lookup_bank,
  input  logic             lookup_way,
  input  logic             lookup_bypass_valid,
  input  logic [63:0]      lookup_bypass_data,
  input  logic [7:0][63:0] read_data,
  input  logic [63:0]      peer_new_value,

  output logic             result_valid,
  output result_t          result,
  output logic [63:0]      new_value
);

  typedef struct packed {
    logic [3:0]  opcode;
    logic [63:0] operand;
    logic [63:0] compare;
    logic [15:0] tag;
    logic        completion_enable;
    logic [7:0]  completion_counter;
    logic        source;
  } stage_t;

  logic        tag_valid;
  stage_t      tag_stage;
  logic        tag_chain;
  logic        tag_chain_peer;
  logic        compare_valid;
  stage_t      compare_stage;
  logic        compare_chain;
  logic        compare_chain_peer;
  stage_t      execute_stage;
  logic [63:0] old_value;
  logic [63:0] selected_value;
  logic [63:0] alu_value;

  // Carry the command beside the tag and data reads
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      tag_valid <= issue_valid;
      compare_valid <= tag_valid;
    end
    tag_stage.opcode             <= issue_opcode;
    tag_stage.operand            <= issue_operand;
    tag_stage.compare            <= issue_compare;
    tag_stage.tag                <= issue_tag;
    tag_stage.completion_enable  <= issue_completion_enable;
    tag_stage.completion_counter <= issue_completion_counter;
    tag_stage.source             <= issue_source;
    tag_chain                    <= issue_chain;
    tag_chain_peer               <= issue_chain_peer;
    compare_stage      <= tag_stage;
    compare_chain      <= tag_chain;
    compare_chain_peer <= tag_chain_peer;
  end

  // Select the old value
  // A chained atomic takes its predecessor's result, which is still one edge from the write buffer.
  always_comb begin
    if (compare_chain) begin
      selected_value = compare_chain_peer ? peer_new_value : new_value;
    end else if (lookup_bypass_valid) begin
      selected_value = lookup_bypass_data;
    end else begin
      selected_value = read_data[{lookup_bank, lookup_way}];
    end
  end

  // Register the old value as the result
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= compare_valid && lookup_hit;
    end
    old_value <= selected_value;
    execute_stage <= compare_stage;
  end

  assign result.source             = execute_stage.source;
  assign result.old_value          = old_value;
  assign result.tag                = execute_stage.tag;
  assign result.opcode             = execute_stage.opcode;
  assign result.completion_enable  = execute_stage.completion_enable;
  assign result.completion_counter = execute_stage.completion_counter;

  // Compute the new value
  tae_alu u_alu (
    .opcode    (execute_stage.opcode),
    .old_value (old_value),
    .operand   (execute_stage.operand),
    .compare   (execute_stage.compare),
    .new_value (alu_value)
  );

  always_ff @(posedge clk) begin
    new_value <= alu_value;
  end

endmodule
