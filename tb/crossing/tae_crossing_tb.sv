// Crossing take timing testbench
`timescale 1ns / 1ps

module tae_crossing_tb #(
  parameter int REPORTED_TEARS = 20
);

  // Set the clocks and the reset pattern
  localparam int  WIDTH = 32;
  localparam real SOURCE_PERIOD_NS = 1.176;
  localparam real TARGET_PERIOD_NS = 10.006;

  // Start the target clock 250 ps late. Both periods are an even number of
  // picoseconds and the first rising edges lie an odd number apart, so no
  // take ever shares a time step with a change of the held data.
  localparam real TARGET_PHASE_NS = 0.250;

  // Hold the power-on for 64 source edges, about seven target edges, so
  // that the whole loop rests at zero before the first request toggle.
  localparam int  POWER_ON_EDGES = 64;
  localparam int  TARGET_RESET_EDGES = 4;
  localparam int  RESET_COUNT = 2000;
  localparam int  SHORTEST_RESET = 4;
  localparam int  LONGEST_RESET = 16;
  localparam int  SHORTEST_SPACING = 600;
  localparam int  LONGEST_SPACING = 696;
  localparam int  PROGRESS_RESETS = 500;
  localparam int  FEWEST_TAKES = 1000;

  // Drive the clocks
  logic source_clk = 1'b0;
  logic target_clk = 1'b0;

  always #(SOURCE_PERIOD_NS / 2.0) source_clk = ~source_clk;

  initial begin
    #(TARGET_PHASE_NS);
    forever #(TARGET_PERIOD_NS / 2.0) target_clk = ~target_clk;
  end

  // Connect the crossing
  logic             source_clear = 1'b1;
  logic             source_rst = 1'b1;
  logic [WIDTH-1:0] source_data = '0;
  logic             target_rst = 1'b1;
  logic             target_load;
  logic [WIDTH-1:0] target_data;

  tae_crossing #(.WIDTH(WIDTH)) dut (
    .source_clk   (source_clk),
    .source_clear (source_clear),
    .source_rst   (source_rst),
    .source_data  (source_data),
    .target_clk   (target_clk),
    .target_rst   (target_rst),
    .target_load  (target_load),
    .target_data  (target_data)
  );

  // Change the source data at every edge
  always @(posedge source_clk) begin
    source_data <= source_data + 1'b1;
  end

  // Count resets, takes and tears
  int  reset_total = 0;
  int  last_reset_edges = 0;
  int  take_total = 0;
  int  torn_total = 0;
  int  unknown_total = 0;
  int  resets_by_edges [LONGEST_RESET + 1];
  int  torn_by_edges [LONGEST_RESET + 1];
  real last_change = 0.0;
  real closest_gap = 1.0e9;

  function automatic longint picoseconds(real nanoseconds);
    return longint'(nanoseconds * 1000.0);
  endfunction

  // Note the time of each held change
  always @(dut.held) begin
    last_change = $realtime;
  end

  // Check the gap at every take
  always @(posedge target_clk) begin
    real gap;

    if (!target_rst && $isunknown(target_load)) begin
      unknown_total++;
      $display("crossing: FAIL: target_load unknown at %0.3f ns", $realtime);
    end

    if (target_load === 1'b1) begin
      gap = $realtime - last_change;
      take_total++;
      if (gap < closest_gap)
        closest_gap = gap;

      if (gap < TARGET_PERIOD_NS) begin
        torn_total++;
        torn_by_edges[last_reset_edges]++;
        if (torn_total <= REPORTED_TEARS)
          $display("crossing: FAIL: torn take at %0.3f ns, %0d ps after held changed (last source reset %0d edges)",
                   $realtime, picoseconds(gap), last_reset_edges);
        if (torn_total == REPORTED_TEARS)
          $display("crossing: later torn takes are only counted");
      end
    end
  end

  // Release the target reset
  initial begin
    repeat (TARGET_RESET_EDGES) @(posedge target_clk);
    target_rst <= 1'b0;
  end

  // Power on, then pulse short source resets
  initial begin
    int spacing;
    int reset_edges;
    bit passed;

    repeat (POWER_ON_EDGES) @(posedge source_clk);
    source_clear <= 1'b0;
    source_rst   <= 1'b0;

    for (int index = 0; index < RESET_COUNT; index++) begin
      spacing = $urandom_range(LONGEST_SPACING, SHORTEST_SPACING);
      repeat (spacing) @(posedge source_clk);

      // Walk the reset length through every value from 4 to 16 edges
      reset_edges = SHORTEST_RESET + index % (LONGEST_RESET - SHORTEST_RESET + 1);
      last_reset_edges = reset_edges;
      resets_by_edges[reset_edges]++;
      source_rst <= 1'b1;
      repeat (reset_edges) @(posedge source_clk);
      source_rst <= 1'b0;
      reset_total++;

      if (reset_total % PROGRESS_RESETS == 0)
        $display("crossing: %0d resets, %0d takes, closest gap %0d ps, %0d torn takes",
                 reset_total, take_total, picoseconds(closest_gap), torn_total);
    end

    // Let the last copies cross
    repeat (SHORTEST_SPACING) @(posedge source_clk);

    // Break the tears down by reset length
    if (torn_total > 0) begin
      for (int edges = SHORTEST_RESET; edges <= LONGEST_RESET; edges++)
        $display("crossing: %0d resets of %0d edges, followed by %0d torn takes", resets_by_edges[edges], edges, torn_by_edges[edges]);
    end

    if (take_total < FEWEST_TAKES)
      $display("crossing: FAIL: only %0d takes, fewer than %0d", take_total, FEWEST_TAKES);

    passed = torn_total == 0 && unknown_total == 0 && take_total >= FEWEST_TAKES;
    $display("crossing: %0d resets, %0d takes, closest gap %0d ps, %s",
             reset_total, take_total, picoseconds(closest_gap), passed ? "PASS" : "FAIL");

    if (!passed)
      $fatal(1, "crossing: the held data was not taken whole");
    $finish;
  end

endmodule
