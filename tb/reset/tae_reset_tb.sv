// Lynden-TAE netlist reset testbench
`timescale 1ns / 1ps

module tae_reset_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int  CONTROL_COUNT = 7;

  // Hold both resets for 8 ring_clk edges, which is 68 core_clk edges
  localparam int  RESET_RING_EDGES = 8;

  // Watch the outputs this long once cmd_ready has risen
  localparam int  WATCH_EDGES = 200;

  // The core walks 256 edges and then reloads the configuration from the
  // ring, so cmd_ready must rise well within this bound
  int ready_bound = 2000;

  // Clocks and resets, with scan_clk at rest as in functional mode
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  logic         cmd_ready;
  logic         event_ready;
  logic         north_req_valid;
  logic         north_req_write;
  logic [47:0]  north_req_addr;
  logic [63:0]  north_req_data;
  logic [6:0]   north_req_id;
  logic         north_fill_ready;
  logic         rsp0_valid;
  logic [95:0]  rsp0_data;
  logic         rsp1_valid;
  logic [95:0]  rsp1_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [15:0]  scan_out;

  // Hold every input but the clocks and resets at 0
  lynden_tae dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .cmd_valid        (1'b0),
    .cmd_ready        (cmd_ready),
    .cmd_data         (256'd0),
    .event_valid      (1'b0),
    .event_ready      (event_ready),
    .event_data       (32'd0),
    .north_req_valid  (north_req_valid),
    .north_req_ready  (1'b0),
    .north_req_write  (north_req_write),
    .north_req_addr   (north_req_addr),
    .north_req_data   (north_req_data),
    .north_req_id     (north_req_id),
    .north_fill_valid (1'b0),
    .north_fill_ready (north_fill_ready),
    .north_fill_data  (64'd0),
    .north_fill_id    (7'd0),
    .rsp0_valid       (rsp0_valid),
    .rsp0_ready       (1'b0),
    .rsp0_data        (rsp0_data),
    .rsp1_valid       (rsp1_valid),
    .rsp1_ready       (1'b0),
    .rsp1_data        (rsp1_data),
    .ring_in_valid    (1'b0),
    .ring_in_data     (8'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // Control outputs, in the order of the names below. The scan outputs
  // are data: in functional mode they show the last flop of each chain,
  // which need not have a reset.
  wire [CONTROL_COUNT-1:0] control = {
    cmd_ready, event_ready, north_req_valid, north_fill_ready,
    rsp0_valid, rsp1_valid, ring_out_valid
  };

  function automatic string control_name(int index);
    string names[7] = '{"cmd_ready", "event_ready", "north_req_valid", "north_fill_ready",
                        "rsp0_valid", "rsp1_valid", "ring_out_valid"};
    return names[index];
  endfunction

  function automatic string padded(string text);
    while (text.len() < 18) begin
      text = {text, " "};
    end
    return text;
  endfunction

  function automatic logic control_bit(int index);
    return control[CONTROL_COUNT - 1 - index];
  endfunction

  int unsigned first_unknown [CONTROL_COUNT];

  // The first six control outputs are the core's handshakes, closed at once
  // by a power-on reset
  localparam int  HANDSHAKE_COUNT = 6;
  int unsigned first_open [HANDSHAKE_COUNT];
  logic        first_open_value [HANDSHAKE_COUNT];
  bit          power_on_watch = 1'b0;
  int unsigned power_on_edges = 0;

  always @(negedge core_clk) begin
    if (power_on_watch) begin
      power_on_edges++;
      for (int index = 0; index < HANDSHAKE_COUNT; index++) begin
        if (control_bit(index) !== 1'b0 && first_open[index] == 0) begin
          first_open[index] = power_on_edges;
          first_open_value[index] = control_bit(index);
        end
      end
    end
  end

  int          failures = 0;

  initial begin
    int edges;

    if ($value$plusargs("ready_bound=%d", ready_bound)) begin
      $display("reset: cmd_ready bound set to %0d core_clk edges", ready_bound);
    end

    // Assert both resets from power-up with the clocks running. While both
    // are low, the core's handshake outputs must be 0 from the first
    // core_clk edge on, whatever state the flops start in.
    $display("reset: both resets low for %0d ring_clk edges, all inputs at 0, test_mode and scan_en at 0",
             RESET_RING_EDGES);
    @(posedge core_clk);
    power_on_watch = 1'b1;
    repeat (RESET_RING_EDGES) @(posedge ring_clk);
    power_on_watch = 1'b0;
    for (int index = 0; index < HANDSHAKE_COUNT; index++) begin
      if (first_open[index] != 0) begin
        $display("reset: %s %b  OPEN during the power-on reset (first at edge %0d)", padded(control_name(index)),
                 first_open_value[index], first_open[index]);
        failures++;
      end
    end
    $display("reset: the core's handshake outputs %s over the first %0d core_clk edges of the power-on reset",
             failures == 0 ? "were 0" : "were not all 0", power_on_edges);

    // Release them together, away from either clock's edge
    #(RING_PERIOD_NS / 4.0 + 0.3);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset: resets released at %.3f ns", $realtime);

    // Wait out the tag walk and the configuration reload
    edges = 0;
    while (cmd_ready !== 1'b1 && edges < ready_bound) begin
      @(posedge core_clk);
      edges++;
    end
    if (cmd_ready !== 1'b1) begin
      $display("reset: the reset sequence did not end: cmd_ready is %b after %0d core_clk edges",
               cmd_ready, edges);
      failures++;
    end else begin
      $display("reset: cmd_ready rose %0d core_clk edges after the release", edges);
    end

    // Sample every control output at each falling core_clk edge
    for (int edge_index = 1; edge_index <= WATCH_EDGES; edge_index++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROL_COUNT; index++) begin
        if ($isunknown(control_bit(index)) && first_unknown[index] == 0) begin
          first_unknown[index] = edge_index;
        end
      end
    end

    // Print each output and judge
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (first_unknown[index] != 0) begin
        $display("reset: %s %b  UNKNOWN (first at edge %0d of the watch)", padded(control_name(index)),
                 control_bit(index), first_unknown[index]);
        failures++;
      end else begin
        $display("reset: %s %b", padded(control_name(index)), control_bit(index));
      end
    end
    if (failures == 0) begin
      $display("reset: PASS, no control output unknown over %0d core_clk edges after the reset sequence",
               WATCH_EDGES);
    end else begin
      $display("reset: FAIL, %0d of the checks above failed", failures);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
