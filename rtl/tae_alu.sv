// Atomic ALU
module tae_alu
  import tae_pkg::*;
(
  input  logic [3:0]  opcode,
  input  logic [63:0] old_value,
  input  logic [63:0] operand,
  input  logic [63:0] compare,
  output logic [63:0] new_value
);

  logic signed_less;
  logic unsigned_less;

  // Compare old value against operand
  assign signed_less   = $signed(old_value) < $signed(operand);
  assign unsigned_less = old_value < operand;

  // Select the new value
  always_comb begin
    case (opcode)
      OP_FETCH_ADD: new_value = old_value + operand;
      OP_AND:       new_value = old_value & operand;
      OP_OR:        new_value = old_value | operand;
      OP_XOR:       new_value = old_value ^ operand;
      OP_SMIN:      new_value = signed_less ? old_value : operand;
      OP_SMAX:      new_value = signed_less ? operand : old_value;
      OP_UMIN:      new_value = unsigned_less ? old_value : operand;
      OP_UMAX:      new_value = unsigned_less ? operand : old_value;
      OP_SWAP:      new_value = operand;
      OP_CAS:       new_value = (old_value == compare) ? operand : old_value;
      default:      new_value = old_value;
    endcase
  end

endmodule
