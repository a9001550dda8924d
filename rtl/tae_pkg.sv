// Lynden-TAE shared types
package tae_pkg;

  // Opcodes
  localparam logic [3:0] OP_FETCH_ADD = 4'd0;
  localparam logic [3:0] OP_AND       = 4'd1;
  localparam logic [3:0] OP_OR        = 4'd2;
  localparam logic [3:0] OP_XOR       = 4'd3;
  localparam logic [3:0] OP_SMIN      = 4'd4;
  localparam logic [3:0] OP_SMAX      = 4'd5;
  localparam logic [3:0] OP_UMIN      = 4'd6;
  localparam logic [3:0] OP_UMAX      = 4'd7;
  localparam logic [3:0] OP_SWAP      = 4'd8;
  localparam logic [3:0] OP_CAS       = 4'd9;

  // Response status codes
  localparam logic [2:0] STATUS_OK         = 3'd0;
  localparam logic [2:0] STATUS_BAD_OPCODE = 3'd1;
  localparam logic [2:0] STATUS_MISALIGNED = 3'd2;
  localparam logic [2:0] STATUS_TABLE_FULL = 3'd3;

  // Atomic as it travels between units; the word address drops the three byte bits
  typedef struct packed {
    logic [47:3] word_addr;
    logic [3:0]  opcode;
    logic [63:0] operand;
    logic [63:0] compare;
    logic [15:0] tag;
    logic        completion_enable;
    logic [7:0]  completion_counter;
  } atomic_t;

  // Executed atomic on its way to a response stream
  typedef struct packed {
    logic        source;
    logic [63:0] old_value;
    logic [15:0] tag;
    logic [3:0]  opcode;
    logic        completion_enable;
    logic [7:0]  completion_counter;
  } result_t;

  // Error answered on rsp0 without execution
  typedef struct packed {
    logic [15:0] tag;
    logic [3:0]  opcode;
    logic [2:0]  status;
  } error_t;

endpackage
