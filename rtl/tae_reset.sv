// Reset entry for both domains
module tae_reset (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  output logic core_rst,
  output logic core_por,
  output logic core_power_on_hold,
  output logic ring_rst
);

  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic ring_rst_n_in_core;
  logic core_rst_q;
  logic core_por_q;
  logic ring_rst_q;
  logic power_on_n;
  logic power_on_released;

  // Sample each pin on both edges of its reset, so assertion is synchronous too
  tae_sync #(.WIDTH(1)) u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  tae_sync #(.WIDTH(1)) u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  tae_sync #(.WIDTH(1)) u_ring_in_core_sync (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_in_core)
  );

  // While both pins are low (a power-on reset) hold the core's ports closed
  // at once, before the synchronizers above have acted on flops that power
  // up in any state. Released two core_clk edges after either pin rises,
  // while the synchronized core reset is still high.
  assign power_on_n = core_rst_n || ring_rst_n;

  tae_reset_sync u_power_on_sync (
    .clk     (core_clk),
    .clear_n (power_on_n),
    .q       (power_on_released)
  );

  // Register each domain's reset once more for its fan-out tree
  always_ff @(posedge core_clk) begin
    core_rst_q <= !core_rst_n_sync;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= !ring_rst_n_sync;
  end

  // Mark a core reset as power-on while the ring reset is also low during it
  always_ff @(posedge core_clk) begin
    if (core_rst_n_sync) begin
      core_por_q <= 1'b0;
    end
    else if (!ring_rst_n_in_core) begin
      core_por_q <= 1'b1;
    end
  end

  assign core_rst = core_rst_q;
  assign core_por = core_por_q;
  assign core_power_on_hold = !power_on_released;
  assign ring_rst = ring_rst_q;

endmodule
