// Valid/ready source for the command and event ports
`timescale 1ns / 1ps

module tae_tb_source #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data
);

  typedef struct {
    logic [WIDTH-1:0] data;
    longint           not_before;
  } item_t;

  item_t  items[$];
  longint cycle = 0;
  longint accepted = 0;
  int     gap_percent = 0;
  bit     paused = 1'b0;

  initial begin
    valid = 1'b0;
    data = '0;
  end

  function automatic void push(input logic [WIDTH-1:0] value, input longint not_before = 0);
    item_t item;
    item.data = value;
    item.not_before = not_before;
    items.push_back(item);
  endfunction

  function automatic bit idle();
    return items.size() == 0 && !valid;
  endfunction

  // Present each item once due and hold it until the transfer
  always @(posedge clk) begin
    bit holding;
    cycle <= cycle + 1;
    holding = valid;
    if (valid && ready) begin
      void'(items.pop_front());
      accepted++;
      holding = 1'b0;
    end
    if (!holding) begin
      if (items.size() > 0 && !paused && cycle >= items[0].not_before
          && ($urandom_range(99) >= gap_percent)) begin
        valid <= 1'b1;
        data <= items[0].data;
      end else begin
        valid <= 1'b0;
      end
    end
  end

endmodule
