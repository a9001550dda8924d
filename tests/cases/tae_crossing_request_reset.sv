// Crossing with the request cleared by every source reset, kept as a bad input of the crossing check
module tae_crossing #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_clear,
  input  logic             source_rst,
  input  logic [WIDTH-1:0] source_data,

  input  logic             target_clk,
  input  logic             target_rst,
  output logic             target_load,
  output logic [WIDTH-1:0] target_data
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held;

  // Reload and toggle once the target has taken the last copy
  // Every source reset clears the request. The clear input is unused and
  // stays only so that the ports match the mended crossing.
  tae_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      request <= 1'b0;
    end else if (acknowledge_sync == request) begin
      request <= ~request;
      held    <= source_data;
    end
  end

  // Take the held data on each request toggle
  tae_sync #(.WIDTH(1)) u_request_sync (
    .clk (target_clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge target_clk) begin
    acknowledge <= request_sync;
  end

  assign target_load = ~target_rst & (request_sync != acknowledge);
  assign target_data = held;

endmodule
