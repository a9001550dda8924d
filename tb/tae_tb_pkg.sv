// Lynden-TAE testbench definitions
`timescale 1ns / 1ps

package tae_tb_pkg;

  localparam int TABLE_ENTRIES = 512;
  localparam int COUNTERS = 256;
  localparam int SB_ENTRIES = 16;
  localparam logic [31:0] ID_VALUE = 32'h7AE0_0100;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0003;

  localparam logic [7:0] REG_ID = 8'd0;
  localparam logic [7:0] REG_CONTROL = 8'd1;
  localparam logic [7:0] REG_SCRATCH = 8'd2;
  localparam logic [7:0] REG_STATUS = 8'd3;
  localparam logic [7:0] REG_EXECUTED = 8'd4;
  localparam logic [7:0] REG_MISSES = 8'd5;
  localparam logic [7:0] REG_ERRORS = 8'd6;

  localparam logic [3:0] OP_FETCH_ADD = 4'd0;
  localparam logic [3:0] OP_AND = 4'd1;
  localparam logic [3:0] OP_OR = 4'd2;
  localparam logic [3:0] OP_XOR = 4'd3;
  localparam logic [3:0] OP_SIGNED_MIN = 4'd4;
  localparam logic [3:0] OP_SIGNED_MAX = 4'd5;
  localparam logic [3:0] OP_UNSIGNED_MIN = 4'd6;
  localparam logic [3:0] OP_UNSIGNED_MAX = 4'd7;
  localparam logic [3:0] OP_SWAP = 4'd8;
  localparam logic [3:0] OP_COMPARE_SWAP = 4'd9;

  // Directed case records
  localparam logic [7:0] RECORD_COMMAND = 8'h01;
  localparam logic [7:0] RECORD_EVENT = 8'h02;
  localparam logic [7:0] RECORD_EXPECT = 8'h03;
  localparam logic [7:0] RECORD_STAGE_END = 8'h04;
  localparam logic [7:0] RECORD_MEMORY = 8'h05;
  localparam logic [7:0] RECORD_RING_WRITE = 8'h06;
  localparam logic [7:0] RECORD_RING_READ = 8'h07;
  localparam logic [7:0] RECORD_IDLE = 8'h08;
  localparam logic [7:0] RECORD_END = 8'hFF;

  typedef struct packed {
    logic [9:0]  reserved;
    logic [7:0]  completion_counter;
    logic        completion_enable;
    logic [31:0] threshold;
    logic [7:0]  trigger_counter;
    logic        post;
    logic [15:0] tag;
    logic [63:0] compare;
    logic [63:0] operand;
    logic [47:0] address;
    logic [3:0]  opcode;
  } command_t;

  typedef struct packed {
    logic [7:0]  reserved;
    logic        source;
    logic [2:0]  status;
    logic [3:0]  opcode;
    logic [15:0] tag;
    logic [63:0] old_value;
  } response_t;

  typedef struct packed {
    logic [7:0]  counter;
    logic [23:0] increment;
  } event_t;

  function automatic logic [63:0] alu(input logic [3:0] opcode, input logic [63:0] old_value,
                                      input logic [63:0] operand, input logic [63:0] compare);
    /* verilator no_inline_task */
    case (opcode)
      OP_FETCH_ADD: return old_value + operand;
      OP_AND: return old_value & operand;
      OP_OR: return old_value | operand;
      OP_XOR: return old_value ^ operand;
      OP_SIGNED_MIN: return ($signed(old_value) <= $signed(operand)) ? old_value : operand;
      OP_SIGNED_MAX: return ($signed(old_value) >= $signed(operand)) ? old_value : operand;
      OP_UNSIGNED_MIN: return (old_value <= operand) ? old_value : operand;
      OP_UNSIGNED_MAX: return (old_value >= operand) ? old_value : operand;
      OP_SWAP: return operand;
      OP_COMPARE_SWAP: return (old_value == compare) ? operand : old_value;
      default: return old_value;
    endcase
  endfunction

  function automatic bit is_due(input logic [31:0] count, input logic [31:0] threshold);
    /* verilator no_inline_task */
    logic [31:0] distance;
    distance = count - threshold;
    return !distance[31];
  endfunction

  // Due at some count from low to low + span
  function automatic bit maybe_due(input logic [31:0] low, input longint span, input logic [31:0] threshold);
    /* verilator no_inline_task */
    logic [31:0] distance;
    distance = low - threshold;
    if (!distance[31]) return 1'b1;
    return (longint'({32'd0, distance}) + span) >= 64'h1_0000_0000;
  endfunction

  // Host memory before any write, as the reference model defines it
  function automatic logic [63:0] initial_word(input logic [47:0] address);
    /* verilator no_inline_task */
    logic [63:0] index;
    index = 64'(address >> 3);
    return index * 64'h9E37_79B9_7F4A_7C15 + 64'h0123_4567_89AB_CDEF;
  endfunction

  function automatic logic [47:0] word_address(input int bank, input int set_index, input int region);
    /* verilator no_inline_task */
    return (48'(region) << 13) | (48'(set_index & 255) << 5) | (48'(bank & 3) << 3);
  endfunction

  function automatic int bank_of(input logic [47:0] address);
    return int'(address[4:3]);
  endfunction

  function automatic int set_of(input logic [47:0] address);
    return int'(address[12:5]);
  endfunction

  function automatic bit valid_opcode(input logic [3:0] opcode);
    return opcode <= OP_COMPARE_SWAP;
  endfunction

  // Command building. These stay out of line, because the simulator would otherwise copy them
  // into every caller.

  function automatic command_t make_command(input logic [3:0] opcode, input logic [47:0] address,
                                            input logic [63:0] operand, input logic [63:0] compare,
                                            input logic [15:0] tag);
    /* verilator no_inline_task */
    command_t command;
    command = '0;
    command.opcode = opcode;
    command.address = address;
    command.operand = operand;
    command.compare = compare;
    command.tag = tag;
    return command;
  endfunction

  function automatic command_t post_command(input command_t command, input int counter,
                                            input logic [31:0] threshold);
    /* verilator no_inline_task */
    command_t result;
    result = command;
    result.post = 1'b1;
    result.trigger_counter = 8'(counter);
    result.threshold = threshold;
    return result;
  endfunction

  function automatic command_t complete_command(input command_t command, input int counter);
    /* verilator no_inline_task */
    command_t result;
    result = command;
    result.completion_enable = 1'b1;
    result.completion_counter = 8'(counter);
    return result;
  endfunction

  function automatic logic [63:0] random_operand();
    /* verilator no_inline_task */
    case ($urandom_range(5))
      0: return 64'($urandom_range(15));
      1: return {$urandom(), $urandom()} | 64'h8000_0000_0000_0000;
      2: return 64'hFFFF_FFFF_FFFF_FFFF;
      default: return {$urandom(), $urandom()};
    endcase
  endfunction

  function automatic command_t random_command(input logic [47:0] address, input logic [15:0] tag);
    /* verilator no_inline_task */
    logic [3:0] opcode;
    opcode = ($urandom_range(99) < 45) ? OP_FETCH_ADD : 4'($urandom_range(9));
    return make_command(opcode, address, random_operand(), ($urandom_range(3) == 0) ? 64'd0 : random_operand(), tag);
  endfunction

  function automatic command_t random_error_command(input logic [15:0] tag);
    /* verilator no_inline_task */
    command_t command;
    command = random_command(word_address($urandom_range(3), $urandom_range(255), 90), tag);
    case ($urandom_range(2))
      0: command.opcode = 4'($urandom_range(15, 10));
      1: command.address[2:0] = 3'($urandom_range(7, 1));
      default: begin
        command.opcode = 4'($urandom_range(15, 10));
        command.address[2:0] = 3'($urandom_range(7, 1));
      end
    endcase
    command.post = 1'($urandom_range(1));
    command.completion_enable = 1'($urandom_range(1));
    command.completion_counter = 8'($urandom_range(255));
    return command;
  endfunction

  function automatic logic [47:0] ring_frame(input logic [1:0] kind, input logic [5:0] hops,
                                             input logic [7:0] register, input logic [31:0] data);
    /* verilator no_inline_task */
    return {data, register, kind, hops};
  endfunction

endpackage
