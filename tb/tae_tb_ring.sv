// Register ring neighbour
`timescale 1ns / 1ps

module tae_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  import tae_tb_pkg::*;

  typedef struct {
    bit         valid;
    logic [7:0] data;
  } slot_t;

  typedef struct {
    bit         valid;
    bit         check_data;
    logic [7:0] data;
    bit         last;
  } expect_t;

  slot_t       slots[$];
  longint      cycle = 0;
  int          error_count = 0;

  // Node model
  logic [31:0] control = CONTROL_RESET;
  logic [31:0] scratch = 32'd0;
  int          in_position = 0;
  logic [7:0]  in_header;
  logic [7:0]  in_register;
  logic [31:0] in_data;
  logic [31:0] read_value;
  bit          read_known;

  // Output side
  expect_t     expected;
  int          out_position = 0;
  logic [47:0] out_frame;
  logic [47:0] last_out_frame;
  longint      out_frames = 0;

  // Reset tracking: edges since the pin changed. At power-up the synchronizer starts from any value,
  // so the count starts four edges back.
  int          fall_edges = -4;
  int          rise_edges = 100;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    expected.valid = 1'b0;
  end

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 30) $display("ERROR: ring: ring cycle %0d: %s", cycle, message);
  endfunction

  // Running means no reset edge in the last four ring edges
  function automatic bit node_running();
    return ring_rst_n && rise_edges >= 4;
  endfunction

  function automatic bit node_in_reset();
    return !ring_rst_n && fall_edges >= 4;
  endfunction

  function automatic logic [31:0] register_value(input logic [7:0] register, output bit known);
    known = 1'b1;
    case (register)
      REG_ID: return ID_VALUE;
      REG_CONTROL: return control;
      REG_SCRATCH: return scratch;
      REG_STATUS, REG_EXECUTED, REG_MISSES, REG_ERRORS: begin
        known = 1'b0;
        return 32'd0;
      end
      default: return 32'd0;
    endcase
  endfunction

  // Expected outgoing byte for an incoming one
  function automatic expect_t node_byte(input logic [7:0] value);
    expect_t result;
    bit addressed;
    result.valid = 1'b1;
    result.check_data = 1'b1;
    result.last = (in_position == 5);
    if (in_position == 0) in_header = value;
    addressed = (in_header[7:6] < 2) && (in_header[5:0] == 6'd0);
    case (in_position)
      0: begin
        if (value[7:6] >= 2) result.data = value;
        else if (value[5:0] == 6'd0) result.data = {value[7:6] + 2'd2, 6'd0};
        else result.data = {value[7:6], value[5:0] - 6'd1};
      end
      1: begin
        in_register = value;
        result.data = value;
        read_value = register_value(value, read_known);
      end
      default: begin
        in_data[8 * (in_position - 2) +: 8] = value;
        if (addressed && in_header[7:6] == 2'd0) begin
          result.data = read_value[8 * (in_position - 2) +: 8];
          result.check_data = read_known;
        end else begin
          result.data = value;
        end
      end
    endcase
    if (in_position == 5 && addressed && in_header[7:6] == 2'd1) begin
      if (in_register == REG_CONTROL) control = {30'd0, in_data[1:0]};
      if (in_register == REG_SCRATCH) scratch = in_data;
    end
    in_position = (in_position + 1) % 6;
    return result;
  endfunction

  always @(posedge ring_clk) begin
    expect_t next_expected;
    slot_t slot;
    cycle <= cycle + 1;

    // Track the ring reset pin
    if (!ring_rst_n) begin
      fall_edges++;
      rise_edges = 0;
    end else begin
      fall_edges = 0;
      if (rise_edges < 100) rise_edges++;
    end
    if (node_in_reset()) begin
      control = CONTROL_RESET;
      scratch = 32'd0;
      in_position = 0;
      out_position = 0;
    end

    // Check the byte that the node passed on for the last edge
    if (node_running() || node_in_reset()) begin
      if (ring_out_valid !== expected.valid)
        fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid, expected.valid));
      else if (expected.valid) begin
        if (expected.check_data && ring_out_data !== expected.data)
          fail($sformatf("ring_out_data is %h, expected %h (frame byte %0d)",
                         ring_out_data, expected.data, out_position));
        out_frame[8 * out_position +: 8] = ring_out_data;
        out_position = (out_position + 1) % 6;
        if (expected.last) begin
          last_out_frame = out_frame;
          out_frames++;
        end
      end
    end

    // Model the node for the byte that moves at this edge
    next_expected.valid = 1'b0;
    next_expected.check_data = 1'b0;
    next_expected.data = 8'd0;
    next_expected.last = 1'b0;
    if (ring_in_valid) begin
      if (node_running()) next_expected = node_byte(ring_in_data);
      else if (!node_in_reset()) fail("a ring byte was sent within four ring edges of a reset edge");
    end
    expected = next_expected;

    // Drive the next slot
    if (slots.size() > 0) begin
      slot = slots.pop_front();
      ring_in_valid <= slot.valid;
      ring_in_data <= slot.valid ? slot.data : 8'd0;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'd0;
    end
  end

  task automatic wait_edges(input int edges);
    repeat (edges) @(posedge ring_clk);
  endtask

  task automatic wait_sent();
    while (slots.size() > 0) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic queue_bytes(input logic [47:0] frame, input int count, input int gap);
    slot_t slot;
    for (int i = 0; i < count; i++) begin
      slot.valid = 1'b1;
      slot.data = frame[8 * i +: 8];
      slots.push_back(slot);
      for (int g = 0; g < gap; g++) begin
        slot.valid = 1'b0;
        slots.push_back(slot);
      end
    end
  endtask

  // Send one frame and return the frame that left the node for it. One process does the work
  // for every caller, because the simulator copies a timed task into each place that calls it.
  logic [47:0] request_frame;
  int          request_gap;
  logic [47:0] reply_frame;
  event        request_start;
  event        request_done;

  task automatic transact(input logic [1:0] kind, input logic [5:0] hops, input logic [7:0] register,
                          input logic [31:0] data, input int gap, output logic [47:0] reply);
    request_frame = ring_frame(kind, hops, register, data);
    request_gap = gap;
    -> request_start;
    @(request_done);
    reply = reply_frame;
  endtask

  initial forever begin
    longint frames_before;
    @(request_start);
    frames_before = out_frames;
    queue_bytes(request_frame, 6, request_gap);
    while (slots.size() > 0) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    if (out_frames != frames_before + 1)
      fail($sformatf("no single outgoing frame for register %0d (%0d frames)", request_frame[15:8],
                     out_frames - frames_before));
    reply_frame = last_out_frame;
    -> request_done;
  end

  task automatic write_register(input logic [7:0] register, input logic [31:0] value, input int gap = 0);
    logic [47:0] reply;
    transact(2'd1, 6'd0, register, value, gap, reply);
  endtask

  task automatic read_register(input logic [7:0] register, output logic [31:0] value, input int gap = 0);
    logic [47:0] reply;
    transact(2'd0, 6'd0, register, 32'hA5A5_A5A5, gap, reply);
    value = reply[47:16];
  endtask

endmodule
