// Crossing that reloads its held data at every edge outside reset, kept as a bad input of the crossing check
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
  // Only the clear input, a power-on reset, returns the request to zero. Any
  // other source reset leaves request and held data as they are and stops
  // reloads, because the acknowledge of the last toggle may still be on its
  // way and the target may be taking the held data.
  tae_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      request <= 1'b0;
    end else if (!source_rst && acknowledge_sync == request) begin
      request <= ~request;
    end
    if (!source_clear && !source_rst) begin
      held    <= source_data;
    end
  end

  // Take the held data on each request toggle
  // The acknowledge follows the request even during a target reset, so the
  // loop keeps turning and the first toggle after the reset is a fresh copy.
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
