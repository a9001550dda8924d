// Lynden-TAE top-level testbench
`timescale 1ns / 1ps

module tae_tb;

  import tae_tb_pkg::*;

  // Clocks and resets
  real    period_ns = 1.176;
  logic   core_clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   scan_clk = 1'b0;
  logic   core_domain_clk;
  logic   ring_domain_clk;
  bit     functional_clocks = 1'b1;
  bit     scan_clock_on = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   ring_rst_n = 1'b0;
  logic   test_mode = 1'b0;
  logic   scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  // West, east and north ports
  logic         cmd_valid;
  logic         cmd_ready;
  logic [255:0] cmd_data;
  logic         event_valid;
  logic         event_ready;
  logic [31:0]  event_data;
  logic         rsp0_valid;
  logic         rsp0_ready = 1'b1;
  logic [95:0]  rsp0_data;
  logic         rsp1_valid;
  logic         rsp1_ready = 1'b1;
  logic [95:0]  rsp1_data;
  logic         north_req_valid;
  logic         north_req_ready;
  logic         north_req_write;
  logic [47:0]  north_req_addr;
  logic [63:0]  north_req_data;
  logic [6:0]   north_req_id;
  logic         north_fill_valid;
  logic         north_fill_ready;
  logic [63:0]  north_fill_data;
  logic [6:0]   north_fill_id;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  lynden_tae dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .event_valid      (event_valid),
    .event_ready      (event_ready),
    .event_data       (event_data),
    .north_req_valid  (north_req_valid),
    .north_req_ready  (north_req_ready),
    .north_req_write  (north_req_write),
    .north_req_addr   (north_req_addr),
    .north_req_data   (north_req_data),
    .north_req_id     (north_req_id),
    .north_fill_valid (north_fill_valid),
    .north_fill_ready (north_fill_ready),
    .north_fill_data  (north_fill_data),
    .north_fill_id    (north_fill_id),
    .rsp0_valid       (rsp0_valid),
    .rsp0_ready       (rsp0_ready),
    .rsp0_data        (rsp0_data),
    .rsp1_valid       (rsp1_valid),
    .rsp1_ready       (rsp1_ready),
    .rsp1_data        (rsp1_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  tae_tb_source #(.WIDTH(256)) cmd_source (
    .clk   (core_domain_clk),
    .valid (cmd_valid),
    .ready (cmd_ready),
    .data  (cmd_data)
  );

  tae_tb_source #(.WIDTH(32)) event_source (
    .clk   (core_domain_clk),
    .valid (event_valid),
    .ready (event_ready),
    .data  (event_data)
  );

  tae_tb_host host (
    .core_clk         (core_domain_clk),
    .core_rst_n       (core_rst_n),
    .north_req_valid  (north_req_valid),
    .north_req_ready  (north_req_ready),
    .north_req_write  (north_req_write),
    .north_req_addr   (north_req_addr),
    .north_req_data   (north_req_data),
    .north_req_id     (north_req_id),
    .north_fill_valid (north_fill_valid),
    .north_fill_ready (north_fill_ready),
    .north_fill_data  (north_fill_data),
    .north_fill_id    (north_fill_id)
  );

  tae_tb_ring ring (
    .ring_clk       (ring_domain_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  tae_tb_checker verifier (
    .core_clk         (core_domain_clk),
    .core_rst_n       (core_rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .event_valid      (event_valid),
    .event_ready      (event_ready),
    .event_data       (event_data),
    .rsp0_valid       (rsp0_valid),
    .rsp0_ready       (rsp0_ready),
    .rsp0_data        (rsp0_data),
    .rsp1_valid       (rsp1_valid),
    .rsp1_ready       (rsp1_ready),
    .rsp1_data        (rsp1_data),
    .north_req_valid  (north_req_valid),
    .north_req_ready  (north_req_ready),
    .north_req_write  (north_req_write),
    .north_req_addr   (north_req_addr),
    .north_req_data   (north_req_data),
    .north_fill_valid (north_fill_valid),
    .north_fill_ready (north_fill_ready)
  );

  // Bench state
  longint      cycle = 0;
  longint      watchdog_cycles = 400000;
  int          bench_errors = 0;
  logic [15:0] tag_next = 16'h7FFF;
  string       test_name = "workload";
  int          seed = 1;
  int          generation = -1;
  int          generation_resets = 0;
  localparam int HIT_LATENCY = 8;

  // Response stream readiness
  int          rsp_ready_percent[2] = '{100, 100};
  int          rsp_stall_percent[2] = '{0, 0};
  int          rsp_stall_max[2] = '{1, 1};
  int          rsp_stall_left[2] = '{0, 0};
  bit          rsp_hold[2] = '{1'b0, 1'b0};
  longint      rsp0_low_cycle = -1;

  // Run the functional clocks, or scan_clk alone in test mode. A clock that is switched off stops low.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (functional_clocks || core_clk) core_clk = ~core_clk;
    end
  end

  initial forever begin
    #5.0;
    if (functional_clocks || ring_clk) ring_clk = ~ring_clk;
  end

  initial forever begin
    #5.0;
    if (scan_clock_on || scan_clk) scan_clk = ~scan_clk;
  end

  // Clock the bench's side of each domain as the block clocks it
  assign core_domain_clk = test_mode ? scan_clk : core_clk;
  assign ring_domain_clk = test_mode ? scan_clk : ring_clk;

  always @(posedge core_domain_clk) begin
    cycle <= cycle + 1;
    if (!rsp0_ready) rsp0_low_cycle = cycle;
    for (int s = 0; s < 2; s++) begin
      bit ready;
      if (rsp_hold[s]) ready = 1'b0;
      else if (rsp_stall_left[s] > 0) begin
        rsp_stall_left[s]--;
        ready = 1'b0;
      end else if ($urandom_range(99) < rsp_stall_percent[s]) begin
        rsp_stall_left[s] = $urandom_range(rsp_stall_max[s], 1);
        ready = 1'b0;
      end else ready = $urandom_range(99) < rsp_ready_percent[s];
      if (s == 0) rsp0_ready <= ready;
      else rsp1_ready <= ready;
    end
    if (cycle == watchdog_cycles) begin
      $display("ERROR: watchdog: run %s still going after %0d core cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Print every port transfer with +trace, so that two runs can be compared
  bit trace_ports = 1'b0;

  initial trace_ports = $test$plusargs("trace");

  always @(posedge core_domain_clk) begin
    if (trace_ports && core_rst_n) begin
      if (cmd_valid && cmd_ready) $display("TRACE %0d cmd %h", cycle, cmd_data);
      if (event_valid && event_ready) $display("TRACE %0d event %h", cycle, event_data);
      if (rsp0_valid && rsp0_ready) $display("TRACE %0d rsp0 %h", cycle, rsp0_data);
      if (rsp1_valid && rsp1_ready) $display("TRACE %0d rsp1 %h", cycle, rsp1_data);
      if (north_req_valid && north_req_ready)
        $display("TRACE %0d north_req %b %h %h %h", cycle, north_req_write, north_req_addr, north_req_data, north_req_id);
      if (north_fill_valid && north_fill_ready) $display("TRACE %0d north_fill %h %h", cycle, north_fill_id, north_fill_data);
    end
  end

  always @(posedge ring_domain_clk) begin
    if (trace_ports && ring_out_valid) $display("TRACE ring_out %h", ring_out_data);
  end

  // Reporting

  function automatic int total_errors();
    return bench_errors + verifier.error_count + host.error_count + ring.error_count;
  endfunction

  function automatic void fail(input string message);
    bench_errors++;
    $display("ERROR: bench: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (total_errors() == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors (bench %0d, verifier %0d, host %0d, ring %0d)", total_errors(), bench_errors,
               verifier.error_count, host.error_count, ring.error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void abort(input string message);
    fail(message);
    finish_run();
  endfunction

  // Fail a hit without contention unless its response transfer comes exactly HIT_LATENCY edges after
  // its command transfer
  function automatic longint hit_latency(input command_t command);
    longint latency;
    latency = verifier.answer_cycle(command.tag) - verifier.accept_cycle(command.tag);
    if (latency != HIT_LATENCY)
      fail($sformatf("hit to word %h with opcode %0d took %0d edges from command to response, expected %0d",
                     command.address, command.opcode, latency, HIT_LATENCY));
    return latency;
  endfunction

  // Command building

  // Tags from 8000 up never meet those of the directed cases
  function automatic logic [15:0] new_tag();
    tag_next++;
    if (tag_next == 16'd0) tag_next = 16'h8000;
    return tag_next;
  endfunction

  function automatic command_t atomic(input logic [3:0] opcode, input logic [47:0] address,
                                      input logic [63:0] operand, input logic [63:0] compare = 64'd0);
    return make_command(opcode, address, operand, compare, new_tag());
  endfunction

  function automatic command_t posted(input int counter, input logic [31:0] threshold, input logic [3:0] opcode,
                                      input logic [47:0] address, input logic [63:0] operand);
    return post_command(make_command(opcode, address, operand, 64'd0, new_tag()), counter, threshold);
  endfunction

  function automatic command_t completing(input command_t command, input int counter);
    return complete_command(command, counter);
  endfunction

  function automatic command_t random_atomic(input logic [47:0] address);
    return random_command(address, new_tag());
  endfunction

  function automatic command_t random_atomic_posted(input int counter, input logic [31:0] threshold,
                                                    input logic [47:0] address);
    return post_command(random_command(address, new_tag()), counter, threshold);
  endfunction

  function automatic command_t random_error();
    return random_error_command(new_tag());
  endfunction

  function automatic void send(input command_t command, input longint not_before = 0);
    cmd_source.push(command, not_before);
  endfunction

  function automatic void send_event(input int counter, input int increment, input longint not_before = 0);
    event_t value;
    value.counter = 8'(counter);
    value.increment = 24'(increment);
    event_source.push(value, not_before);
  endfunction

  // Waiting

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_domain_clk);
  endtask

  task automatic wait_core_running(input int limit = 6000);
    longint start;
    start = cycle;
    while (!verifier.core_running()) begin
      @(posedge core_domain_clk);
      if (cycle - start > limit) abort("core did not leave reset and initialization");
    end
  endtask

  // Wait until the sources are empty and the block owes nothing. The work runs in one process
  // and callers only hand it a request, because the simulator copies a timed task into every caller.
  int   settle_limit;
  event settle_start;
  event settle_done;

  task automatic settle(input int limit = 30000);
    settle_limit = limit;
    -> settle_start;
    @(settle_done);
  endtask

  initial forever begin
    string reason;
    int quiet_edges;
    longint start;
    @(settle_start);
    start = cycle;
    while (!cmd_source.idle() || !event_source.idle()) begin
      @(posedge core_domain_clk);
      if (cycle - start > settle_limit)
        abort($sformatf("ports stopped taking input (%0d commands, %0d events waiting)", cmd_source.items.size(),
                        event_source.items.size()));
    end
    quiet_edges = 0;
    while (quiet_edges < 48) begin
      @(posedge core_domain_clk);
      if (verifier.quiet(reason)) quiet_edges++;
      else quiet_edges = 0;
      if (cycle - start > settle_limit) abort({"block did not settle: ", reason});
    end
    verifier.settle_point();
    -> settle_done;
  end

  // Resets

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_domain_clk);
    #1.0;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core_running();
    ring.wait_edges(6);
    $display("bench: core running at cycle %0d", cycle);
  endtask

  // Drop the pin just before an edge so that this edge is the reset edge
  task automatic core_reset_fall();
    @(posedge core_domain_clk);
    #(period_ns * 0.7);
    core_rst_n = 1'b0;
    generation_resets++;
  endtask

  task automatic core_reset_rise();
    @(posedge core_domain_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int low_edges = 12);
    core_reset_fall();
    repeat (low_edges) @(posedge core_domain_clk);
    core_reset_rise();
    wait_core_running();
    $display("bench: core reset %0d done at cycle %0d", generation_resets, cycle);
  endtask

  task automatic ring_reset(input int low_edges = 6);
    @(posedge ring_domain_clk);
    #3.0;
    ring_rst_n = 1'b0;
    verifier.release_allowed = 1'b1;
    verifier.completion_enabled = 1'b1;
    repeat (low_edges) @(posedge ring_domain_clk);
    #3.0;
    ring_rst_n = 1'b1;
    ring.wait_edges(24);
    verifier.release_required = 1'b1;
    $display("bench: ring reset done at cycle %0d", cycle);
  endtask

  // Test mode

  // Stop the functional clocks low before test_mode changes, so that no domain sees a short pulse. Once
  // test_mode is high they run again, and the clock muxes must keep them out of both domains.
  task automatic enter_test_mode();
    settle();
    functional_clocks = 1'b0;
    #20.0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    #5.0;
    scan_clock_on = 1'b1;
    ring.wait_edges(4);
    functional_clocks = 1'b1;
    $display("bench: test mode, both domains on scan_clk while core_clk and ring_clk run, at cycle %0d", cycle);
  endtask

  // Come back to the functional clocks through a core reset
  task automatic leave_test_mode();
    settle();
    functional_clocks = 1'b0;
    scan_clock_on = 1'b0;
    #20.0;
    test_mode = 1'b0;
    #5.0;
    functional_clocks = 1'b1;
    ring.wait_edges(4);
    core_reset();
    $display("bench: functional clocks back at cycle %0d", cycle);
  endtask

  // Registers

  task automatic write_control(input logic [31:0] value);
    if (value[0]) verifier.release_allowed = 1'b1;
    else verifier.release_required = 1'b0;
    verifier.completion_enabled = value[1];
    ring.write_register(REG_CONTROL, value);
    ring.wait_edges(20);
    verifier.release_allowed = value[0];
    verifier.release_required = value[0];
  endtask

  task automatic expect_register(input logic [7:0] register, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ring.read_register(register, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %0d reads %h, expected %h under mask %h", register, value, expected, mask));
  endtask

  // Compare the status copies with what the bench has counted
  task automatic check_registers(input bit exact_misses);
    logic [31:0] value;
    settle();
    ring.wait_edges(40);
    ring.read_register(REG_STATUS, value);
    if (value[9:0] != 10'(verifier.table_in_use()))
      fail($sformatf("STATUS shows %0d trigger entries, the bench counts %0d", value[9:0], verifier.table_in_use()));
    if (value[21:16] != 6'd0) fail($sformatf("STATUS shows %0d scoreboard entries while idle", value[21:16]));
    if (value[24]) fail("STATUS shows the core initializing while it runs");
    if (generation >= 0 && value[25] != ((generation ^ generation_resets) & 1))
      fail($sformatf("STATUS reset generation is %0d after %0d core resets", value[25], generation_resets));
    generation = value[25] ^ (generation_resets & 1);
    ring.read_register(REG_EXECUTED, value);
    if (value != 32'(verifier.executed_count))
      fail($sformatf("EXECUTED reads %0d, the bench saw %0d executed atomics", value, verifier.executed_count));
    ring.read_register(REG_ERRORS, value);
    if (value != 32'(verifier.error_responses))
      fail($sformatf("ERRORS reads %0d, the bench saw %0d error responses", value, verifier.error_responses));
    ring.read_register(REG_MISSES, value);
    if (exact_misses ? value != 32'(verifier.fill_reads)
                     : (value < 32'(verifier.fill_reads) || value > 32'(verifier.executed_count)))
      fail($sformatf("MISSES reads %0d with %0d fill reads and %0d executed atomics", value, verifier.fill_reads,
                     verifier.executed_count));
    $display("bench: registers agree (executed %0d, errors %0d, fill reads %0d, entries %0d)",
             verifier.executed_count, verifier.error_responses, verifier.fill_reads, verifier.table_in_use());
  endtask

  // Show that a counter holds exactly the count that the bench expects
  task automatic probe_counter(input int counter, input logic [31:0] expected, input logic [47:0] address);
    command_t first;
    command_t second;
    if (verifier.list_size(counter) != 0) abort($sformatf("probe of counter %0d with a list", counter));
    if (verifier.count_of(counter) != expected)
      fail($sformatf("counter %0d: bench model holds %h, the test expected %h", counter, verifier.count_of(counter),
                     expected));
    first = posted(counter, expected, OP_FETCH_ADD, address, 1);
    second = posted(counter, expected + 32'd1, OP_FETCH_ADD, address, 2);
    send(first);
    send(second);
    settle();
    send_event(counter, 1);
    settle();
  endtask

  // Traffic

  function automatic void warm(input logic [47:0] words[$]);
    foreach (words[i]) send(atomic(OP_FETCH_ADD, words[i], 64'(i + 1)));
  endfunction

  function automatic void read_back(input logic [47:0] words[$]);
    foreach (words[i]) send(atomic(OP_FETCH_ADD, words[i], 64'd0));
  endfunction

  // Queue a random mix of atomics, posts, completions, events and errors
  function automatic void random_traffic(input int count, input logic [47:0] pool[$], input int first_counter,
                                         input int counters, input int post_percent, input int event_percent,
                                         input int error_percent, input int completion_percent);
    command_t command;
    int roll;
    int counter;
    for (int i = 0; i < count; i++) begin
      roll = $urandom_range(99);
      counter = first_counter + $urandom_range(counters - 1);
      if (roll < event_percent) begin
        send_event(counter, $urandom_range(3, 1));
      end else if (roll < event_percent + error_percent) begin
        send(random_error());
      end else begin
        command = random_atomic(pool[$urandom_range(pool.size() - 1)]);
        if ($urandom_range(99) < post_percent) begin
          command.post = 1'b1;
          command.trigger_counter = 8'(counter);
          command.threshold = verifier.count_of(counter) + 32'($urandom_range(8)) - 32'd1;
        end
        if ($urandom_range(99) < completion_percent)
          command = completing(command, first_counter + $urandom_range(counters - 1));
        send(command);
      end
    end
  endfunction

  // Raise every counter with a list past all of its thresholds
  task automatic drain_lists();
    logic [31:0] need;
    logic [31:0] distance;
    for (int c = 0; c < COUNTERS; c++) begin
      need = 32'd0;
      for (int i = 0; i < verifier.list_size(c); i++) begin
        distance = verifier.list_threshold(c, i) - verifier.count_of(c);
        if (!distance[31] && distance > need) need = distance;
      end
      if (verifier.list_size(c) > 0) begin
        while (need > 32'h00FF_FFFF) begin
          send_event(c, 24'hFF_FFFF);
          need -= 32'h00FF_FFFF;
        end
        send_event(c, int'(need));
      end
    end
    settle();
    if (verifier.table_in_use() != 0) fail($sformatf("%0d entries left after draining", verifier.table_in_use()));
  endtask

  task automatic set_traffic_pressure(input int level);
    case (level)
      0: begin
        host.ready_percent = 100;
        host.stall_percent = 0;
        host.fill_delay_min = 4;
        host.fill_delay_max = 24;
        host.fill_gap_percent = 0;
        rsp_ready_percent = '{100, 100};
        rsp_stall_percent = '{0, 0};
        cmd_source.gap_percent = 0;
        event_source.gap_percent = 0;
      end
      1: begin
        host.ready_percent = 75;
        host.stall_percent = 2;
        host.stall_max = 20;
        host.fill_delay_min = 4;
        host.fill_delay_max = 80;
        host.fill_gap_percent = 20;
        rsp_ready_percent = '{80, 80};
        rsp_stall_percent = '{2, 2};
        rsp_stall_max = '{20, 20};
        cmd_source.gap_percent = 20;
        event_source.gap_percent = 40;
      end
      default: begin
        host.ready_percent = 50;
        host.stall_percent = 4;
        host.stall_max = 60;
        host.fill_delay_min = 10;
        host.fill_delay_max = 200;
        host.fill_gap_percent = 30;
        rsp_ready_percent = '{40, 40};
        rsp_stall_percent = '{4, 4};
        rsp_stall_max = '{80, 80};
        cmd_source.gap_percent = 0;
        event_source.gap_percent = 0;
      end
    endcase
  endtask

  // Directed cases from the reference model

  logic [319:0] script[0:8191];

  task automatic run_directed(input string path);
    logic [7:0]   kind;
    logic [15:0]  delay;
    logic [7:0]   flags;
    logic [31:0]  argument;
    logic [255:0] payload;
    logic [31:0]  value;
    longint       stage_start;
    int           stages;
    foreach (script[i]) script[i] = '0;
    $readmemh(path, script);
    $display("bench: running %s", path);
    verifier.directed_strict = 1'b1;
    verifier.current_stage = 1;
    stage_start = cycle;
    stages = 0;
    foreach (script[i]) begin
      kind = script[i][319:312];
      delay = script[i][311:296];
      flags = script[i][295:288];
      argument = script[i][287:256];
      payload = script[i][255:0];
      case (kind)
        RECORD_COMMAND: cmd_source.push(payload, stage_start + longint'(delay));
        RECORD_EVENT: event_source.push(payload[31:0], stage_start + longint'(delay));
        RECORD_EXPECT: verifier.expect_response(payload[95:0], int'(payload[96]), int'(argument), flags[0]);
        RECORD_MEMORY: begin
          host.poke(payload[47:0], payload[127:64]);
          verifier.poke(payload[47:0], payload[127:64]);
        end
        RECORD_STAGE_END: begin
          settle();
          stages++;
          verifier.current_stage = int'(argument) + 1;
          stage_start = cycle + 2;
        end
        RECORD_RING_WRITE: begin
          if (argument[7:0] == REG_CONTROL) write_control(payload[31:0]);
          else ring.write_register(argument[7:0], payload[31:0]);
        end
        RECORD_RING_READ: begin
          ring.read_register(argument[7:0], value);
          if ((value & payload[63:32]) != payload[31:0])
            fail($sformatf("%s: register %0d reads %h, the model expects %h under mask %h", path, argument[7:0],
                           value, payload[31:0], payload[63:32]));
        end
        RECORD_IDLE: wait_cycles(int'(argument));
        RECORD_END: break;
        default: abort($sformatf("%s: record %0d has kind %h, so the file is missing or truncated", path, i, kind));
      endcase
    end
    verifier.directed_strict = 1'b0;
    $display("bench: %s done, %0d stages", path, stages);
  endtask

  // Runs

  task automatic test_workload();
    logic [47:0] released_words[$];
    logic [47:0] incoming_words[$];
    longint start;
    real rate;

    // Put 512 posts on counters 0 to 127 and warm every word
    for (int k = 0; k < 512; k++) released_words.push_back(word_address(k % 2, (k / 2) % 256, 16));
    for (int m = 0; m < 256; m++) incoming_words.push_back(word_address(2 + m % 2, m / 2, 17));
    for (int k = 0; k < 512; k++)
      send(completing(posted(k % 128, 32'(k / 128 + 1), OP_FETCH_ADD, released_words[k], random_operand()),
                      204 + k % 4));
    warm(released_words);
    warm(incoming_words);
    settle();
    $display("bench: 512 posts in place, %0d words warm", released_words.size() + incoming_words.size());

    // One event and one atomic per cycle, released words in banks 0 and 1, incoming in 2 and 3
    start = cycle + 16;
    for (int k = 0; k < 512; k++) begin
      send_event(k % 128, 1, start + k);
      send(completing(atomic(k % 3 == 0 ? OP_XOR : OP_FETCH_ADD, incoming_words[k % 256], random_operand()),
                      200 + k % 4), start + k);
    end
    verifier.clear_window(start + 64, start + 464);
    settle();
    verifier.report_window("bench: workload window");
    rate = real'(verifier.window_responses) / 400.0;
    $display("FIGURE atomics_per_cycle %0.3f", rate);
    if (verifier.window_responses < 800)
      fail($sformatf("%0d responses in the 400-cycle window, short of the peak of 2 atomics per cycle",
                     verifier.window_responses));
    $display("FIGURE power_from_ns %0.3f", verifier.window_from_time);
    $display("FIGURE power_to_ns %0.3f", verifier.window_to_time);

    // Completions went to a few counters
    for (int c = 200; c < 208; c++) probe_counter(c, 32'd128, word_address(3, 250, 18));
    check_registers(1'b1);
  endtask

  task automatic burst(input logic [47:0] released_words[$], input logic [47:0] incoming_words[$],
                       input int base_threshold, input bit distinct_completions, output real rate,
                       output real completion_rate);
    longint start;
    for (int k = 0; k < 512; k++) begin
      command_t command;
      command = posted(k % 128, 32'(base_threshold + k / 128 + 1), OP_FETCH_ADD,
                       released_words[k % released_words.size()], random_operand());
      if (distinct_completions) command = completing(command, 192 + k % 64);
      send(command);
    end
    settle();
    start = cycle + 16;
    for (int k = 0; k < 512; k++) begin
      command_t command;
      send_event(k % 128, 1, start + k);
      command = atomic(OP_FETCH_ADD, incoming_words[k % incoming_words.size()], random_operand());
      if (distinct_completions) command = completing(command, 128 + k % 64);
      send(command, start + k);
    end
    verifier.clear_window(start + 64, start + 464);
    settle();
    verifier.report_window("bench: burst window");
    rate = real'(verifier.window_responses) / 400.0;
    completion_rate = real'(verifier.window_completions) / 400.0;
  endtask

  task automatic test_rates();
    logic [47:0] pool[$];
    logic [47:0] random_released[$];
    logic [47:0] random_incoming[$];
    logic [47:0] paired_released[$];
    logic [47:0] paired_incoming[$];
    real rate;
    real completion_rate;

    for (int k = 0; k < 512; k++) pool.push_back(word_address(k % 4, k / 4, 19));
    for (int m = 0; m < 256; m++) random_incoming.push_back(word_address(m % 4, 128 + m / 4, 19));
    warm(pool);
    warm(random_incoming);
    settle();

    // Random banks on both streams
    random_released = pool;
    random_released.shuffle();
    random_incoming.shuffle();
    burst(random_released, random_incoming, 0, 1'b0, rate, completion_rate);
    $display("FIGURE atomics_per_cycle_random_banks %0.3f", rate);

    // Completions to distinct counters, banks kept apart
    foreach (pool[k]) if (bank_of(pool[k]) < 2) paired_released.push_back(pool[k]);
    foreach (random_incoming[m]) if (bank_of(random_incoming[m]) >= 2) paired_incoming.push_back(random_incoming[m]);
    burst(paired_released, paired_incoming, 4, 1'b1, rate, completion_rate);
    $display("FIGURE atomics_per_cycle_distinct_completions %0.3f", rate);
    $display("FIGURE completions_per_cycle %0.3f", completion_rate);
    for (int c = 128; c < 256; c += 37) probe_counter(c, 32'd8, word_address(0, 200, 18));
    check_registers(1'b1);
  endtask

  task automatic test_chain();
    logic [47:0] chain_word;
    logic [47:0] words[$];
    logic [47:0] latency_words[$];
    command_t chain[$];
    command_t command;
    longint start;
    longint latency;
    longint worst;
    real interval;
    logic [47:0] cold;
    int offset;
    int trial;
    int timed;

    chain_word = word_address(1, 9, 20);
    for (int i = 0; i < 12; i++) words.push_back(word_address(i % 4, 10 + i, 20));

    // Two words to each set, so that both ways hold one, in every bank and both halves of the sets
    for (int half = 0; half < 2; half++)
      for (int bank = 0; bank < 4; bank++) begin
        latency_words.push_back(word_address(bank, 40 + 128 * half + bank, 20));
        latency_words.push_back(word_address(bank, 40 + 128 * half + bank, 23));
      end
    words.push_back(chain_word);
    warm(words);
    warm(latency_words);
    settle();

    // Dependent chain on one word. The issue times are not visible at the ports, but every hit of the
    // chain leaves a fixed number of edges after its issue, so the mean spacing of the responses from
    // the first to the last is the mean issue interval.
    start = cycle + 4;
    for (int i = 0; i < 64; i++) begin
      command = atomic(OP_FETCH_ADD, chain_word, 64'(i + 1));
      chain.push_back(command);
      send(command, start);
    end
    settle();
    interval = real'(verifier.answer_cycle(chain[63].tag) - verifier.answer_cycle(chain[0].tag)) / 63.0;
    $display("FIGURE chain_interval_cycles %0.3f", interval);
    if (interval > 2.0) fail($sformatf("dependent chain runs one atomic every %0.3f cycles, above 2", interval));

    // Same word back to back on lane A, one to four commands apart, every opcode
    for (int spacing = 1; spacing <= 4; spacing++) begin
      for (int r = 0; r < 16; r++)
        for (int s = 0; s < spacing; s++) send(random_atomic(words[s]));
      settle();
    end
    for (int op = 0; op < 30; op++) send(atomic(4'(op % 10), words[4], random_operand(), 64'd0));
    settle();

    // Same word back to back on lane B, from one list and from two lists
    for (int i = 0; i < 32; i++) send(random_atomic_posted(20, 1, words[5]));
    for (int i = 0; i < 32; i++) send(random_atomic_posted(21, 1, words[6 + i % 2]));
    for (int i = 0; i < 16; i++) begin
      send(random_atomic_posted(22, 1, words[8]));
      send(random_atomic_posted(23, 1, words[8]));
    end
    settle();
    send_event(20, 1);
    send_event(21, 1);
    send_event(22, 1);
    send_event(23, 1);
    settle();

    // Same word across lanes: one release and one incoming atomic per cycle
    for (int i = 0; i < 48; i++) send(random_atomic_posted(24, 32'(i + 1), words[9]));
    settle();
    start = cycle + 8;
    for (int i = 0; i < 48; i++) begin
      send_event(24, 1, start + i);
      send(random_atomic(words[9]), start + i);
    end
    settle();
    start = cycle + 8;
    for (int i = 0; i < 24; i++) send(random_atomic_posted(25, 1, words[10]));
    for (int i = 0; i < 24; i++) send(random_atomic(words[10]), start + 30);
    send_event(25, 1, start + 30);
    settle();

    // Cold word twice on lane A, accepted at consecutive edges
    trial = 0;
    for (int i = 0; i < 8; i++) begin
      cold = word_address(trial % 4, 100 + trial, 22);
      start = cycle + 8;
      send(random_atomic(cold), start);
      send(random_atomic(cold), start);
      settle();
      trial++;
    end

    // Cold word on both lanes, the release reaching lane B up to two edges either side of the command
    calibrate(offset);
    for (int delta = -2; delta <= 2; delta++) begin
      cold = word_address(trial % 4, 100 + trial, 22);
      send(random_atomic_posted(26, verifier.count_of(26) + 32'd1, cold));
      settle();
      start = cycle + 20;
      send(random_atomic(cold), start);
      send_event(26, 1, start + delta - offset);
      settle();
      trial++;
    end

    // A miss, a release that follows it on lane B, and a third atomic to the word accepted at every
    // edge around the fill, so that one of them looks up the word while the release's write is buffered.
    // The host answers every fill after exactly four edges here, so the fill's edge stays fixed.
    host.fill_delay_max = 4;
    for (int gap = 4; gap <= 20; gap++) begin
      cold = word_address(trial % 4, 100 + trial, 22);
      send(random_atomic_posted(27, verifier.count_of(27) + 32'd1, cold));
      settle();
      start = cycle + 20;
      send(random_atomic(cold), start);
      send_event(27, 1, start + 5 - offset);
      send(random_atomic(cold), start + gap);
      settle();
      trial++;
    end
    host.fill_delay_max = 24;
    $display("bench: %0d cold-word trials done", trial);

    // Time uncontended hits one at a time, every opcode on every latency word
    worst = 0;
    timed = 0;
    for (int opcode = OP_FETCH_ADD; opcode <= OP_COMPARE_SWAP; opcode++)
      foreach (latency_words[i]) begin
        command = atomic(4'(opcode), latency_words[i], random_operand());
        send(command);
        settle();
        latency = hit_latency(command);
        if (latency > worst) worst = latency;
        timed++;
      end
    $display("bench: %0d uncontended hits timed, longest %0d edges", timed, worst);
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 9) fail($sformatf("hit latency of %0d edges, above 9", worst));
    check_registers(1'b1);
  endtask

  task automatic test_atomics();
    run_directed("tests/cases/alu.hex");
    core_reset();
    run_directed("tests/cases/errors.hex");
  endtask

  // Release long lists while events and completions keep reaching their counters, so that walks end at
  // the edges at which their counters move. The last threshold of every list equals the final count.
  task automatic counter_walks();
    logic [47:0] words[$];
    logic [31:0] base;
    command_t command;
    int counter;
    int posts;
    int step;
    longint start;
    for (int i = 0; i < 16; i++) words.push_back(word_address(i % 4, 180 + i / 4, 73));
    warm(words);
    settle();

    // Events of one or two, one to four edges apart, on even and odd counters
    for (int spacing = 1; spacing <= 4; spacing++)
      for (int increment = 1; increment <= 2; increment++)
        for (int parity = 0; parity < 2; parity++) begin
          counter = 40 + 4 * spacing + 2 * increment + parity;
          base = verifier.count_of(counter);
          posts = 8 + 4 * spacing;
          for (int k = 0; k < posts; k++)
            send(posted(counter, base + 32'((k + 1) * increment), OP_FETCH_ADD, words[k % 16], 64'(k)));
          settle();
          start = cycle + 8;
          for (int k = 0; k < posts; k++) send_event(counter, increment, start + spacing * k);
          settle();
        end
    $display("bench: lists released by back-to-back events done");

    // Thresholds three apart, so that most walks end on a head that the next event reaches
    for (int parity = 0; parity < 2; parity++) begin
      counter = 70 + parity;
      base = verifier.count_of(counter);
      for (int k = 0; k < 16; k++) send(posted(counter, base + 32'(3 * k + 3), OP_FETCH_ADD, words[k], 64'(k)));
      settle();
      start = cycle + 8;
      for (int k = 0; k < 48; k++) send_event(counter, 1, start + k);
      settle();
    end

    // Completions from both lanes at once: each release completes to its own counter, and incoming
    // atomics complete to it at one per edge
    for (int parity = 0; parity < 2; parity++)
      for (step = 1; step <= 2; step++) begin
        counter = 72 + 2 * step + parity;
        base = verifier.count_of(counter);
        posts = 24;
        for (int k = 0; k < posts; k++) begin
          command = completing(posted(counter, base + 32'(step * k + 1), OP_FETCH_ADD, words[k % 16], 64'(k)),
                               counter);
          send(command);
        end
        settle();
        start = cycle + 8;
        send_event(counter, 1, start);
        for (int k = 0; k < posts * (step - 1); k++)
          send(completing(atomic(OP_FETCH_ADD, words[(k + 8) % 16], 64'(k)), counter), start + k);
        settle();
      end

    // An event and completions to one counter at one edge
    for (int parity = 0; parity < 2; parity++) begin
      counter = 80 + parity;
      base = verifier.count_of(counter);
      for (int k = 0; k < 16; k++) send(posted(counter, base + 32'(2 * k + 2), OP_FETCH_ADD, words[k], 64'(k)));
      settle();
      start = cycle + 8;
      for (int k = 0; k < 16; k++) begin
        send_event(counter, 1, start + k);
        send(completing(atomic(OP_FETCH_ADD, words[(k + 8) % 16], 64'(k)), counter), start + k);
      end
      settle();
    end
    $display("bench: lists released by completions done");
    read_back(words);
    settle();
  endtask

  // Make more heads of one register file due at once than its merge buffer holds, while an event and two
  // completions to other counters of that file arrive at every edge. Rows leave with their visits
  // waiting and must come back, although every row that no walk holds is in use at almost every edge.
  task automatic counter_evictions();
    logic [47:0] words[$];
    int lists[$];
    longint start;
    for (int i = 0; i < 32; i++) words.push_back(word_address(i % 4, 200 + i / 4, 74));
    warm(words);
    settle();
    for (int parity = 0; parity < 2; parity++) begin
      lists.delete();
      for (int c = 0; c < 10; c++) lists.push_back(130 + 2 * c + parity);
      foreach (lists[c])
        for (int k = 0; k < 16; k++)
          send(completing(posted(lists[c], verifier.count_of(lists[c]) + 32'd1, OP_FETCH_ADD, words[(c + k) % 32],
                                 64'(k)), 170 + parity));
      settle();
      start = cycle + 8;
      foreach (lists[c]) send_event(lists[c], 1, start + c);
      for (int k = lists.size(); k < 300; k++) send_event(174 + parity, 1, start + k);
      for (int k = 0; k < 300; k++)
        send(completing(atomic(OP_FETCH_ADD, words[k % 32], 64'(k)), 172 + parity), start + k);
      settle();
      $display("bench: %0d lists of counters with parity %0d released under completions", lists.size(), parity);
    end
    read_back(words);
    settle();
    counter_pairs();
    counter_victims();
  endtask

  // Completions in pairs to counters that are not in the merge buffer, while events to new counters of
  // the same file take its register file read at every edge. Both heads of the completion queue then
  // often name one counter that must be read first. Each target holds a post one past its final count.
  task automatic counter_pairs();
    logic [47:0] words[$];
    int targets[$];
    longint start;
    for (int i = 0; i < 16; i++) words.push_back(word_address(i % 4, 210 + i / 4, 75));
    warm(words);
    settle();
    for (int parity = 0; parity < 2; parity++) begin
      targets.delete();
      for (int c = 0; c < 16; c++) targets.push_back(150 + 2 * c + parity);
      foreach (targets[c])
        send(posted(targets[c], verifier.count_of(targets[c]) + 32'd5, OP_FETCH_ADD, words[c], 64'(c)));
      settle();
      start = cycle + 8;
      for (int k = 0; k < 64; k++) begin
        send(completing(atomic(OP_FETCH_ADD, words[k % 16], 64'(k)), targets[(k / 2) % 16]), start + k);
        send_event(190 + 2 * (k % 24) + parity, 1, start + k);
      end
      settle();
      foreach (targets[c]) send_event(targets[c], 1);
      settle();
      $display("bench: completion pairs to counters with parity %0d done", parity);
    end
    read_back(words);
    settle();
  endtask

  // Fill each merge buffer with seven new rows after a core reset, replace the first entries in hand order,
  // and hit every row again but those of the skipped entries. The next new row must take a skipped entry,
  // wherever the hand stands. With all seven replaced, the hand has wrapped to entry 0.
  task automatic counter_victims();
    int rows[$];
    int skipped[$];
    int replaced;
    int order;
    int row;
    longint start;
    for (int round = 0; round < 3; round++) begin
      replaced = 5 + round;
      skipped.delete();
      if (round < 2) skipped.push_back(round + 1);
      else skipped = '{0, 4};
      core_reset();
      rows.delete();
      for (int r = 0; r < 8 + replaced; r++) rows.push_back(80 + 16 * round + r);
      start = cycle + 8;
      order = 0;

      // Fill seven new rows, then replace the first entries
      for (int r = 0; r < 7 + replaced; r++) begin
        for (int parity = 0; parity < 2; parity++)
          send_event(2 * rows[r] + parity, 1, start + 4 * order + 2 * parity);
        order++;
      end

      // Hit every entry again but the skipped ones
      for (int e = 0; e < 7; e++) begin
        if (e inside {skipped}) continue;
        row = e < replaced ? rows[7 + e] : rows[e];
        for (int parity = 0; parity < 2; parity++)
          send_event(2 * row + parity, 1, start + 4 * order + 2 * parity);
        order++;
      end

      // Send one more new row
      for (int parity = 0; parity < 2; parity++)
        send_event(2 * rows[7 + replaced] + parity, 1, start + 4 * order + 2 * parity);
      settle();

      // Check the new row and the rows it may have replaced
      for (int parity = 0; parity < 2; parity++) begin
        probe_counter(2 * rows[7 + replaced] + parity, 32'd1, word_address(parity, 60, 76));
        foreach (skipped[i]) begin
          row = skipped[i] < replaced ? rows[7 + skipped[i]] : rows[skipped[i]];
          probe_counter(2 * row + parity, 32'd1, word_address(parity, 60, 76));
        end
      end
      $display("bench: new row after replacing %0d entries of each merge buffer done", replaced);
    end
  endtask

  task automatic test_counters();
    run_directed("tests/cases/counters.hex");
    counter_walks();
    counter_evictions();
  endtask

  // Edges from a release's event to its response, less those from a command to its response
  task automatic calibrate(output int offset);
    logic [47:0] first;
    logic [47:0] second;
    command_t incoming;
    command_t released;
    longint start;
    longint incoming_latency;
    longint released_latency;
    first = word_address(3, 250, 21);
    second = word_address(2, 250, 21);
    warm('{first, second});
    released = posted(255, 1, OP_FETCH_ADD, second, 1);
    send(released);
    settle();
    start = cycle + 8;
    incoming = atomic(OP_FETCH_ADD, first, 1);
    send(incoming, start);
    settle();
    incoming_latency = verifier.answer_cycle(incoming.tag) - start;

    // Check the hit's latency only if rsp0_ready stayed high from its command on. The offset counts
    // from the edge at which each item is due, one edge before its transfer.
    if (rsp0_low_cycle < verifier.accept_cycle(incoming.tag)) void'(hit_latency(incoming));
    start = cycle + 8;
    send_event(255, 1, start);
    settle();
    released_latency = verifier.answer_cycle(released.tag) - start;
    offset = int'(released_latency - incoming_latency);
    $display("bench: command to response %0d edges, event to released response %0d edges", incoming_latency,
             released_latency);
  endtask

  task automatic test_misses();
    logic [47:0] pool[$];
    logic [47:0] set_words[$];
    logic [47:0] stream_words[$];
    command_t incoming;
    command_t released;
    int offset;
    int trial;
    int counter;
    longint start;

    set_traffic_pressure(1);
    calibrate(offset);

    // Random traffic over few sets: constant evictions, writebacks and fills out of order
    for (int i = 0; i < 80; i++) pool.push_back(word_address(i % 4, (i / 4) % 4, 30 + i / 16));
    random_traffic(700, pool, 0, 8, 20, 10, 3, 20);
    settle();
    drain_lists();
    read_back(pool);
    settle();
    $display("bench: random eviction traffic done");

    // A hit and a conflicting miss to one set, across lanes, at offsets up to four edges either way
    trial = 0;
    for (int delta = -4; delta <= 4; delta++) begin
      for (int variant = 0; variant < 2; variant++) begin
        set_words = '{word_address(trial % 4, 20 + trial, 40), word_address(trial % 4, 20 + trial, 41),
                      word_address(trial % 4, 20 + trial, 42)};
        counter = 100 + trial;
        warm('{set_words[0], set_words[1]});
        released = posted(counter, 1, 4'($urandom_range(9)), set_words[variant == 0 ? 2 : 0], random_operand());
        send(released);
        settle();
        start = cycle + 20;
        incoming = random_atomic(set_words[variant == 0 ? 0 : 2]);
        send(incoming, start);
        send_event(counter, 1, start + delta - offset);
        settle();
        read_back(set_words);
        settle();
        trial++;
      end
    end

    // The same on one lane, one to four commands apart, in both orders
    for (int delta = 1; delta <= 4; delta++) begin
      for (int variant = 0; variant < 2; variant++) begin
        set_words = '{word_address(trial % 4, 20 + trial, 40), word_address(trial % 4, 20 + trial, 41),
                      word_address(trial % 4, 20 + trial, 42)};
        warm('{set_words[0], set_words[1]});
        settle();
        start = cycle + 8;
        send(random_atomic(set_words[variant == 0 ? 0 : 2]), start);
        for (int gap = 1; gap < delta; gap++) send(random_atomic(word_address(3 - trial % 4, 200, 43)), start);
        send(random_atomic(set_words[variant == 0 ? 2 : 0]), start);
        settle();
        read_back(set_words);
        settle();
        trial++;
      end
    end
    $display("bench: hit and conflicting miss done, %0d trials", trial);

    // Two misses to one set one and two edges apart, with zero, one or two ways taken
    for (int delta = 1; delta <= 2; delta++) begin
      for (int taken = 0; taken <= 2; taken++) begin
        set_words = '{word_address(trial % 4, 20 + trial, 44), word_address(trial % 4, 20 + trial, 45),
                      word_address(trial % 4, 20 + trial, 46), word_address(trial % 4, 20 + trial, 47)};
        for (int w = 0; w < taken; w++) send(random_atomic(set_words[2 + w]));
        settle();
        start = cycle + 8;
        send(random_atomic(set_words[0]), start);
        if (delta == 2) send(random_atomic(word_address(3 - trial % 4, 201, 43)), start);
        send(random_atomic(set_words[1]), start);
        settle();
        read_back(set_words);
        settle();
        trial++;
      end
    end
    for (int delta = -2; delta <= 2; delta++) begin
      set_words = '{word_address(trial % 4, 20 + trial, 44), word_address(trial % 4, 20 + trial, 45),
                    word_address(trial % 4, 20 + trial, 46)};
      counter = 100 + trial;
      send(random_atomic(set_words[2]));
      released = posted(counter, 1, OP_FETCH_ADD, set_words[1], random_operand());
      send(released);
      settle();
      start = cycle + 20;
      send(random_atomic(set_words[0]), start);
      send_event(counter, 1, start + delta - offset);
      settle();
      read_back(set_words);
      settle();
      trial++;
    end
    $display("bench: two misses to one set done");

    // A miss whose victim is hit at the same time while lane A keeps hitting other sets of the bank
    for (int i = 0; i < 16; i++) stream_words.push_back(word_address(2, 100 + i, 48));
    warm(stream_words);
    settle();
    for (int delta = -4; delta <= 4; delta++) begin
      for (int variant = 0; variant < 2; variant++) begin
        set_words = '{word_address(2, 140 + trial % 100, 49), word_address(2, 140 + trial % 100, 50),
                      word_address(2, 140 + trial % 100, 51)};
        counter = 100 + trial;
        warm('{set_words[0], set_words[1]});
        if (variant == 0) send(posted(counter, 1, OP_FETCH_ADD, set_words[2], random_operand()));
        else begin
          send(posted(counter, 1, OP_XOR, set_words[0], random_operand()));
          send(posted(counter, 1, OP_FETCH_ADD, set_words[1], random_operand()));
        end
        settle();
        start = cycle + 20;
        for (int i = 0; i < 40; i++) begin
          if (variant == 0 && i == 20) send(random_atomic(set_words[0]), start + i);
          else if (variant == 0 && i == 21) send(random_atomic(set_words[1]), start + i);
          else if (variant == 1 && i == 20) send(random_atomic(set_words[2]), start + i);
          else send(random_atomic(stream_words[i % 16]), start + i);
        end
        send_event(counter, 1, start + 20 + delta - offset);
        settle();
        read_back(set_words);
        settle();
        trial++;
      end
    end
    $display("bench: victim hit while the bank streams done");

    // Evict words of a full set while the north port takes nothing, so that a fill read of a word
    // queues behind the writeback of that word
    for (int round = 0; round < 4; round++) begin
      set_words = '{word_address(trial % 4, 20 + trial, 52), word_address(trial % 4, 20 + trial, 53),
                    word_address(trial % 4, 20 + trial, 54)};
      warm('{set_words[0], set_words[1]});
      settle();
      host.hold_requests = 1'b1;
      send(random_atomic(set_words[2]));
      send(random_atomic(set_words[round % 2]));
      if (round >= 2) send(random_atomic(stream_words[round]));
      send(random_atomic(set_words[1 - round % 2]));
      wait_cycles(60);
      host.hold_requests = 1'b0;
      settle();
      read_back(set_words);
      settle();
      trial++;
    end
    $display("bench: fills behind writebacks of the same set done");
    check_registers(1'b0);
    miss_queue_order();
    parked_releases();
  endtask

  // A released atomic finds the miss queue too full for lane B and waits, while the north port takes no
  // request. Incoming atomics to its word follow: lane A may take the last place of the queue, but they
  // must still wait behind it. Released atomics parked behind another miss move it to later entries.
  task automatic miss_queue_order();
    logic [47:0] queue_words[$];
    logic [47:0] shared;
    logic [47:0] target;
    int counter;
    set_traffic_pressure(0);
    for (int parked = 0; parked < 4; parked++) begin
      queue_words = '{word_address(0, 60 + parked, 95), word_address(1, 60 + parked, 95)};
      shared = word_address(2, 60 + parked, 95);
      target = word_address(3, 60 + parked, 95);
      counter = 120 + parked;
      for (int i = 0; i < parked; i++)
        send(posted(counter, verifier.count_of(counter) + 32'd1, OP_FETCH_ADD, shared, 64'(i + 1)));
      send(posted(counter, verifier.count_of(counter) + 32'd1, OP_XOR, target, random_operand()));
      settle();
      host.hold_requests = 1'b1;
      foreach (queue_words[i]) send(random_atomic(queue_words[i]));
      send(random_atomic(shared));
      wait_cycles(40);
      send_event(counter, 1);
      wait_cycles(60);
      send(random_atomic(target));
      send(random_atomic(target));
      wait_cycles(60);
      host.hold_requests = 1'b0;
      settle();
      read_back('{queue_words[0], queue_words[1], shared, target});
      settle();
    end
    $display("bench: incoming atomics behind a waiting release done");
    check_registers(1'b0);
  endtask

  // Park a release in entry 11 behind a miss to its word W, so that it replays only after the miss
  // replays. Lane A takes the even entries and lane B the odd ones, and nothing is freed while the
  // fills are held, so releases to five cold words take entries 1 to 9 and the sixth release lands in
  // entry 11. The miss comes from an incoming atomic in entry 0 or 4, or from an earlier release of
  // the list in entry 1 or 5. The fill read ids name the entries, so the progress line shows them.
  // Fills return oldest first, so that W's fill leads and the other replays compete with entry 11, and
  // then newest first, so that W's fill comes last and entry 11 can follow the replay of the miss.
  task automatic parked_releases();
    string layouts[5] = '{"cccccW", "cccccW", "cccccWW", "WccccW", "ccWccW"};
    int incoming_cold[5] = '{0, 2, 0, 0, 0};
    bit incoming_word[5] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
    bit late_word[5] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
    string layout;
    logic [47:0] word;
    logic [47:0] cold[$];
    string entries;
    int shape;
    int counter;
    set_traffic_pressure(0);
    for (int variant = 0; variant < 10; variant++) begin
      shape = variant % 5;
      layout = layouts[shape];
      word = word_address(0, 80 + variant, 96);
      cold.delete();
      for (int i = 0; i < 7; i++) cold.push_back(word_address(1 + i % 3, 90 + 8 * variant + i, 97));
      counter = 160 + variant;

      // Post the list
      for (int i = 0; i < layout.len(); i++) begin
        if (layout[i] == "W")
          send(posted(counter, verifier.count_of(counter) + 32'd1, OP_XOR, word, 64'hF0F0 << (4 * i)));
        else send(posted(counter, verifier.count_of(counter) + 32'd1, OP_FETCH_ADD, cold.pop_front(), 64'(i + 1)));
      end
      settle();

      // Miss on W, then release the list behind it
      host.hold_fills = 1'b1;
      for (int i = 0; i < incoming_cold[shape]; i++) send(atomic(OP_FETCH_ADD, cold.pop_front(), 64'd7));
      if (incoming_word[shape]) send(atomic(OP_FETCH_ADD, word, 64'd1000));
      wait_cycles(20);
      send_event(counter, 1);
      wait_cycles(60);
      if (late_word[shape]) begin
        send(atomic(OP_SWAP, word, 64'h1234_5678));
        wait_cycles(20);
      end

      // Let the fills go in a fixed order
      entries = "";
      foreach (host.reads[i]) entries = {entries, $sformatf(" %0d", host.reads[i].id[5:0])};
      host.fill_order = variant < 5 ? 1 : 2;
      host.hold_fills = 1'b0;
      settle();
      host.fill_order = 0;
      $display("bench: release parked behind a miss, layout %s, fills %s, reads from entries%s", layout,
               variant < 5 ? "oldest first" : "newest first", entries);
    end
    check_registers(1'b0);
  endtask

  task automatic test_backpressure();
    logic [47:0] pool[$];
    for (int i = 0; i < 64; i++) pool.push_back(word_address(i % 4, (i / 4) % 8, 60 + i / 32));
    set_traffic_pressure(2);

    // Command and event bursts with every ready toggling
    random_traffic(400, pool, 0, 16, 25, 0, 4, 25);
    for (int i = 0; i < 150; i++) send_event(i % 16, 1);
    settle(60000);
    $display("bench: bursts under back-pressure done");

    // Hold each response stream while traffic keeps coming
    rsp_hold[0] = 1'b1;
    random_traffic(200, pool, 0, 16, 0, 0, 10, 20);
    wait_cycles(500);
    rsp_hold[0] = 1'b0;
    settle(60000);
    for (int i = 0; i < 200; i++) send(random_atomic_posted(16 + i % 4, 1, pool[i % pool.size()]));
    settle(60000);
    rsp_hold[1] = 1'b1;
    for (int c = 16; c < 20; c++) send_event(c, 1);
    random_traffic(100, pool, 0, 16, 0, 0, 0, 0);
    wait_cycles(500);
    rsp_hold[1] = 1'b0;
    settle(60000);
    $display("bench: response streams held and released");

    // Hold the north port, then the fills
    host.hold_requests = 1'b1;
    random_traffic(150, pool, 0, 16, 10, 10, 0, 20);
    wait_cycles(400);
    host.hold_requests = 1'b0;
    settle(60000);
    host.hold_fills = 1'b1;
    random_traffic(150, pool, 0, 16, 10, 10, 0, 20);
    wait_cycles(400);
    host.hold_fills = 1'b0;
    settle(60000);
    $display("bench: north port held and released");

    drain_lists();
    read_back(pool);
    settle(60000);
    set_traffic_pressure(0);
    check_registers(1'b0);
  endtask

  task automatic test_ring();
    logic [47:0] frame;
    logic [31:0] value;
    logic [47:0] word;
    logic [47:0] test_words[$];
    command_t command;
    word = word_address(1, 77, 70);

    // Reset values and unknown registers
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONTROL, CONTROL_RESET);
    expect_register(REG_SCRATCH, 32'd0);
    expect_register(REG_EXECUTED, 32'd0);
    expect_register(REG_MISSES, 32'd0);
    expect_register(REG_ERRORS, 32'd0);
    expect_register(REG_STATUS, 32'd0, 32'h013F_03FF);
    expect_register(8'd7, 32'd0);
    expect_register(8'd100, 32'd0);
    expect_register(8'd255, 32'd0);

    // Writes, with and without gaps between bytes
    ring.write_register(REG_SCRATCH, 32'hDEAD_BEEF);
    expect_register(REG_SCRATCH, 32'hDEAD_BEEF);
    ring.write_register(REG_SCRATCH, 32'h1234_5678, 2);
    ring.read_register(REG_SCRATCH, value, 3);
    if (value != 32'h1234_5678) fail($sformatf("SCRATCH reads %h after a write with gaps", value));
    ring.write_register(8'd9, 32'hFFFF_FFFF);
    expect_register(8'd9, 32'd0);
    ring.write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE);
    ring.write_register(REG_EXECUTED, 32'h55);
    expect_register(REG_SCRATCH, 32'h1234_5678);
    write_control(32'hFFFF_FFFD);
    expect_register(REG_CONTROL, 32'd1);
    write_control(32'h3);

    // Frames for other nodes and responses pass through
    for (int hops = 1; hops < 64; hops += 13) begin
      ring.transact(2'd0, 6'(hops), REG_SCRATCH, 32'h0BAD_F00D, hops % 3, frame);
      ring.transact(2'd1, 6'(hops), REG_SCRATCH, 32'h0BAD_F00D, 0, frame);
    end
    ring.transact(2'd1, 6'd63, REG_CONTROL, 32'h0, 1, frame);
    for (int kind = 2; kind < 4; kind++) begin
      ring.transact(2'(kind), 6'd0, REG_SCRATCH, 32'hCAFE_0000 + kind, 0, frame);
      ring.transact(2'(kind), 6'd5, REG_CONTROL, 32'h0, 2, frame);
    end
    expect_register(REG_SCRATCH, 32'h1234_5678);
    expect_register(REG_CONTROL, 32'h3);

    // Back-to-back frames with no gap
    ring.queue_bytes(ring_frame(2'd1, 6'd0, REG_SCRATCH, 32'h0000_0001), 6, 0);
    ring.queue_bytes(ring_frame(2'd0, 6'd2, REG_SCRATCH, 32'h0), 6, 0);
    ring.queue_bytes(ring_frame(2'd0, 6'd0, REG_SCRATCH, 32'h0), 6, 0);
    ring.queue_bytes(ring_frame(2'd3, 6'd0, REG_ID, 32'h0), 6, 0);
    ring.wait_sent();
    expect_register(REG_SCRATCH, 32'h0000_0001);

    // Release enable clear: posts are taken but not released
    write_control(32'h2);
    for (int i = 0; i < 6; i++) send(posted(5, 0, OP_FETCH_ADD, word, 64'(i + 1)));
    send(completing(atomic(OP_FETCH_ADD, word_address(0, 78, 70), 1), 7));
    settle();
    check_registers(1'b1);
    write_control(32'h3);
    settle();

    // Completion enable clear: atomics execute, counters stay
    write_control(32'h1);
    for (int i = 0; i < 5; i++) send(completing(atomic(OP_FETCH_ADD, word, 1), 6));
    settle();
    probe_counter(6, 32'd0, word);
    write_control(32'h3);
    for (int i = 0; i < 5; i++) send(completing(atomic(OP_FETCH_ADD, word, 1), 6));
    settle();
    probe_counter(6, 32'd6, word);
    probe_counter(7, 32'd1, word);

    // Counts after errors and traffic, read during and after
    for (int i = 0; i < 20; i++) send(random_error());
    for (int i = 0; i < 20; i++) send(random_atomic(word_address(i % 4, 90 + i, 70)));
    ring.read_register(REG_STATUS, value);
    ring.read_register(REG_EXECUTED, value);
    check_registers(1'b1);
    command = atomic(OP_FETCH_ADD, word, 0);
    send(command);
    settle();

    // Hits, misses with evictions, posts, completions, errors and ring accesses on scan_clk
    for (int i = 0; i < 12; i++) test_words.push_back(word_address(i % 4, 120 + i / 4, 71));
    for (int i = 0; i < 3; i++) test_words.push_back(word_address(2, 150, 72 + i));
    enter_test_mode();
    expect_register(REG_ID, ID_VALUE);
    ring.write_register(REG_SCRATCH, 32'h5CA7_0C1C);
    expect_register(REG_SCRATCH, 32'h5CA7_0C1C);
    warm(test_words);
    for (int i = 0; i < 8; i++) send(posted(12 + i % 2, 32'(i / 2 + 1), OP_FETCH_ADD, test_words[i], 64'(i + 1)));
    settle();
    write_control(32'h2);
    for (int i = 0; i < 8; i++) send_event(12 + i % 2, 1);
    for (int i = 0; i < 6; i++) send(completing(random_atomic(test_words[i % test_words.size()]), 14));
    for (int i = 0; i < 4; i++) send(random_error());
    settle();
    if (verifier.list_size(12) != 4 || verifier.list_size(13) != 4)
      fail("posts were released in test mode while release enable was clear");
    write_control(32'h3);
    settle();
    random_traffic(200, test_words, 12, 4, 20, 10, 4, 20);
    settle();
    drain_lists();
    probe_counter(14, verifier.count_of(14), test_words[3]);
    read_back(test_words);
    check_registers(1'b1);
    leave_test_mode();
    expect_register(REG_SCRATCH, 32'h5CA7_0C1C);
    warm(test_words);
    settle();
    check_registers(1'b1);
  endtask

  task automatic test_core_reset();
    logic [47:0] pool[$];
    logic [47:0] cold[$];
    logic [47:0] set_words[$];
    logic [31:0] value;
    logic [31:0] held;
    int limit;
    longint reads_before;

    for (int i = 0; i < 32; i++) pool.push_back(word_address(i % 4, 30 + i / 4, 80));
    warm(pool);
    settle();
    check_registers(1'b1);

    // Odd number of ring writes: release enable clear survives the reset
    write_control(32'h2);

    // Reset with fills outstanding, a command and an event at the reset edge
    host.hold_fills = 1'b1;
    for (int i = 0; i < 8; i++) cold.push_back(word_address(i % 4, 60 + i, 81));
    foreach (cold[i]) send(random_atomic(cold[i]));
    for (int i = 0; i < 8; i++) send(random_atomic(pool[i]));
    limit = 0;
    while (host.outstanding_reads() < 6 && limit < 2000) begin
      wait_cycles(1);
      limit++;
    end
    if (host.outstanding_reads() < 6) fail("no fills outstanding before the reset");
    wait_cycles(300);
    ring.read_register(REG_EXECUTED, held);
    for (int i = 0; i < 6; i++) send(random_atomic(pool[9 + i]), cycle);
    send_event(3, 1, cycle);
    core_reset_fall();
    $display("bench: core reset with %0d fills outstanding at cycle %0d", host.outstanding_reads(), cycle);

    // While the core is in reset the copies hold and STATUS shows it initializing. The commands at
    // the reset edge may still have executed, so the held count may be a little above the last read.
    ring.wait_edges(40);
    ring.read_register(REG_STATUS, value);
    if (!value[24]) fail($sformatf("STATUS %h does not show the core initializing during core reset", value));
    ring.read_register(REG_EXECUTED, value);
    if (value < held || value > held + 6)
      fail($sformatf("EXECUTED reads %0d during core reset, %0d before it", value, held));
    ring.wait_edges(40);
    ring.read_register(REG_EXECUTED, held);
    if (held != value) fail($sformatf("EXECUTED changed from %0d to %0d during core reset", value, held));

    // Leave reset with a command, an event and a stale fill waiting for the first ready edge. The
    // command's word differs from those of the stale fills, so a stale fill taken as its data shows.
    send(random_atomic(word_address(0, 60, 87)));
    send(posted(3, 0, OP_FETCH_ADD, pool[10], 1));
    send_event(4, 1);
    core_reset_rise();
    host.hold_fills = 1'b0;
    wait_core_running();
    settle();
    if (verifier.list_size(3) != 1) fail("release enable did not survive the core reset after one ring write");
    expect_register(REG_CONTROL, 32'h2);
    check_registers(1'b1);
    write_control(32'h3);
    settle();
    foreach (cold[i]) send(random_atomic(cold[i]));
    read_back(pool);
    settle();

    // Even number of ring writes, then two resets in a row with fills outstanding
    write_control(32'h1);
    write_control(32'h0);
    host.hold_fills = 1'b1;
    cold.delete();
    for (int i = 0; i < 8; i++) cold.push_back(word_address(i % 4, 70 + i, 82));
    foreach (cold[i]) send(random_atomic(cold[i]));
    wait_cycles(200);
    core_reset_fall();
    wait_cycles(20);
    core_reset_rise();
    wait_cycles(120);
    core_reset_fall();
    wait_cycles(16);
    send(random_atomic(word_address(1, 71, 87)));
    core_reset_rise();
    wait_cycles(40);
    host.hold_fills = 1'b0;
    wait_core_running();
    settle();
    for (int i = 0; i < 4; i++) send(posted(8, 0, OP_FETCH_ADD, pool[i], 1));
    send(completing(atomic(OP_FETCH_ADD, pool[5], 1), 9));
    settle();
    if (verifier.list_size(8) != 4) fail("release enable did not survive two core resets after two ring writes");
    expect_register(REG_CONTROL, 32'h0);
    write_control(32'h3);
    settle();
    probe_counter(9, 32'd0, pool[6]);
    foreach (cold[i]) send(random_atomic(cold[i]));
    settle();
    check_registers(1'b1);

    // Reset while a writeback waits on the north port
    set_words = '{word_address(1, 90, 83), word_address(1, 90, 84), word_address(1, 90, 85)};
    warm('{set_words[0], set_words[1]});
    settle();
    host.hold_requests = 1'b1;
    send(random_atomic(set_words[2]));
    limit = 0;
    while (!(north_req_valid && north_req_write) && limit < 500) begin
      wait_cycles(1);
      limit++;
    end
    if (!(north_req_valid && north_req_write)) fail("no writeback offered for the eviction");
    wait_cycles(10);
    core_reset_fall();
    wait_cycles(8);
    host.hold_requests = 1'b0;
    wait_cycles(8);
    core_reset_rise();
    wait_core_running();
    read_back(set_words);
    settle();

    // Reset at each edge around a miss's fill read, with the host ready throughout. A read that the
    // reset withdraws before the host takes it is owed by nobody, so the next miss must get its read.
    for (int k = 0; k < 16; k++) begin
      cold.delete();
      cold.push_back(word_address(k % 4, 150 + k, 110));
      cold.push_back(word_address(k % 4, 180 + k, 111));
      send(random_atomic(cold[0]));
      wait_cycles(k);
      core_reset_fall();
      wait_cycles(6);
      core_reset_rise();
      wait_core_running();
      reads_before = host.reads_accepted;
      send(random_atomic(cold[1]));
      wait_cycles(100);
      if (host.reads_accepted == reads_before)
        fail($sformatf("no fill read sent for a miss after a core reset %0d edges after an earlier miss", k));
      settle();
    end

    // Two full core resets with fills held, then a miss to one of the same words and one to another
    // word. No request may leave until the old fills have come back.
    cold.delete();
    for (int i = 0; i < 4; i++) cold.push_back(word_address(i, 40, 96));
    host.hold_fills = 1'b1;
    foreach (cold[i]) send(random_atomic(cold[i]));
    wait_cycles(100);
    if (host.outstanding_reads() < 4) fail("fewer than four fills outstanding before two resets");
    core_reset();
    core_reset();
    reads_before = host.reads_accepted;
    send(random_atomic(cold[0]));
    send(random_atomic(word_address(1, 41, 96)));
    wait_cycles(100);
    if (host.reads_accepted != reads_before)
      fail("fill read sent while fills from before two core resets were outstanding");
    host.hold_fills = 1'b0;
    settle();
    read_back(cold);
    settle();

    // Reset in mid-traffic
    set_traffic_pressure(1);
    random_traffic(300, pool, 0, 8, 20, 10, 5, 20);
    wait_cycles(250);
    core_reset();
    random_traffic(200, pool, 0, 8, 20, 10, 5, 20);
    settle();
    drain_lists();
    read_back(pool);
    settle();
    set_traffic_pressure(0);

    // Reset while released and incoming atomics wait behind misses, one word per lane or two. None
    // of them may answer after the reset.
    for (int round = 0; round < 2; round++) begin
      cold.delete();
      for (int i = 0; i < 4; i++) cold.push_back(word_address(i, 110 + round, 89));
      for (int i = 0; i < 8; i++)
        send(random_atomic_posted(12, verifier.count_of(12) + 32'd1, cold[round == 0 ? 0 : i % 2]));
      settle();
      host.hold_fills = 1'b1;
      send_event(12, 1);
      for (int i = 0; i < 8; i++) send(random_atomic(cold[round == 0 ? 2 : 2 + i % 2]));
      wait_cycles(200);
      core_reset_fall();
      wait_cycles(12);
      core_reset_rise();
      host.hold_fills = 1'b0;
      wait_core_running();
      settle();
      read_back(cold);
      settle();
    end
    $display("bench: resets with atomics waiting behind misses done");

    // Fill every scoreboard entry with a miss, reset with all of them in use, and fill them again
    for (int round = 0; round < 2; round++) begin
      fill_scoreboard(round);
      if (round == 0) begin
        core_reset_fall();
        wait_cycles(12);
        core_reset_rise();
        host.hold_fills = 1'b0;
        wait_core_running();
      end else begin
        host.hold_fills = 1'b0;
      end
      settle();
    end
    check_registers(1'b0);
  endtask

  // Leave every scoreboard entry waiting on a held fill, half of them from incoming atomics and half
  // from released ones, and show that STATUS counts them all
  task automatic fill_scoreboard(input int round);
    logic [47:0] incoming_words[$];
    logic [47:0] released_words[$];
    logic [31:0] value;
    int limit;
    for (int i = 0; i < SB_ENTRIES / 2; i++) begin
      incoming_words.push_back(word_address(i % 4, 130 + i, 91 + round));
      released_words.push_back(word_address(i % 4, 150 + i, 91 + round));
    end
    foreach (released_words[i])
      send(random_atomic_posted(13, verifier.count_of(13) + 32'd1, released_words[i]));
    settle();
    host.hold_fills = 1'b1;
    send_event(13, 1);
    foreach (incoming_words[i]) send(random_atomic(incoming_words[i]));
    limit = 0;
    while (host.outstanding_reads() < SB_ENTRIES && limit < 3000) begin
      wait_cycles(1);
      limit++;
    end
    wait_cycles(20);
    if (host.outstanding_reads() != SB_ENTRIES)
      fail($sformatf("%0d fill reads outstanding with %0d misses waiting, expected one per scoreboard entry",
                     host.outstanding_reads(), SB_ENTRIES));
    ring.wait_edges(40);
    ring.read_register(REG_STATUS, value);
    if (value[21:16] != 6'(SB_ENTRIES))
      fail($sformatf("STATUS shows %0d scoreboard entries with %0d misses waiting", value[21:16], SB_ENTRIES));
    $display("bench: %0d fill reads outstanding, STATUS %h", host.outstanding_reads(), value);
  endtask

  task automatic test_ring_reset();
    logic [47:0] pool[$];
    logic [47:0] frame;
    logic [31:0] value;
    for (int i = 0; i < 48; i++) pool.push_back(word_address(i % 4, 100 + i / 8, 86));
    set_traffic_pressure(1);

    // Ring reset while the core runs traffic, after an odd number of writes
    ring.write_register(REG_SCRATCH, 32'h1111_1111);
    random_traffic(400, pool, 0, 8, 20, 10, 4, 20);
    wait_cycles(100);
    ring_reset();
    expect_register(REG_SCRATCH, 32'd0);
    expect_register(REG_CONTROL, CONTROL_RESET);
    expect_register(REG_ID, ID_VALUE);
    settle();

    // The same after an even number of writes
    ring.write_register(REG_SCRATCH, 32'h2222_2222);
    ring.write_register(REG_SCRATCH, 32'h3333_3333);
    random_traffic(300, pool, 0, 8, 20, 10, 4, 20);
    wait_cycles(100);
    ring_reset(10);
    expect_register(REG_SCRATCH, 32'd0);
    settle();
    drain_lists();
    set_traffic_pressure(0);

    // Release enable cleared by one write comes back with the ring reset
    write_control(32'h0);
    for (int i = 0; i < 4; i++) send(posted(10, 0, OP_FETCH_ADD, pool[i], 1));
    settle();
    if (verifier.list_size(10) != 4) fail("posts were released while release enable was clear");
    ring_reset();
    settle();
    if (verifier.list_size(10) != 0) fail("releases did not resume after a ring reset");

    // Two writes, then a ring reset: completions count again
    write_control(32'h1);
    write_control(32'h0);
    for (int i = 0; i < 3; i++) send(completing(atomic(OP_FETCH_ADD, pool[5], 1), 11));
    settle();
    ring_reset();
    for (int i = 0; i < 2; i++) send(completing(atomic(OP_FETCH_ADD, pool[5], 1), 11));
    settle();
    probe_counter(11, 32'd2, pool[6]);

    // A partial frame and bytes sent during the reset are dropped
    ring.queue_bytes(ring_frame(2'd1, 6'd0, REG_SCRATCH, 32'hAAAA_AAAA), 3, 0);
    ring.wait_sent();
    ring.wait_edges(2);
    @(posedge ring_domain_clk);
    #3.0;
    ring_rst_n = 1'b0;
    ring.wait_edges(5);
    ring.queue_bytes(ring_frame(2'd1, 6'd0, REG_SCRATCH, 32'hBBBB_BBBB), 6, 0);
    ring.wait_sent();
    ring.wait_edges(2);
    #3.0;
    ring_rst_n = 1'b1;

    // Send the first byte at the fourth ring edge after the pin rises, the first edge at which the
    // node must have left reset
    ring.wait_edges(2);
    #1.0;
    ring.read_register(REG_SCRATCH, value);
    if (value != 32'd0) fail($sformatf("SCRATCH reads %h after bytes sent around a ring reset", value));
    ring.transact(2'd1, 6'd0, REG_SCRATCH, 32'h4444_4444, 0, frame);
    expect_register(REG_SCRATCH, 32'h4444_4444);
    check_registers(1'b0);
  endtask

  task automatic test_random();
    logic [47:0] wide[$];
    logic [47:0] crowded[$];
    logic [47:0] contended[$];
    for (int i = 0; i < 96; i++) wide.push_back(word_address(i % 4, (i / 4) % 12, 100 + i / 48));
    for (int i = 0; i < 36; i++) crowded.push_back(word_address(i % 4, (i / 4) % 3, 104 + i / 12));
    for (int i = 0; i < 8; i++) contended.push_back(word_address(i % 4, 20 + (i / 4) % 3, 108));

    // Many words, then a table filled past its size
    set_traffic_pressure(1);
    random_traffic(600, wide, 0, 12, 25, 15, 5, 25);
    settle(80000);
    drain_lists();
    for (int i = 0; i < 530; i++)
      send(posted(200 + i % 8, verifier.count_of(200 + i % 8) + 32'd5, OP_FETCH_ADD, wide[i % wide.size()], 64'(i)));
    send(completing(atomic(OP_FETCH_ADD, wide[0], 1), 200));
    settle(80000);
    drain_lists();
    $display("bench: wide traffic done");

    // Three words to a set, so misses evict words that other atomics still use
    set_traffic_pressure(2);
    random_traffic(800, crowded, 32, 6, 35, 15, 5, 35);
    settle(80000);
    drain_lists();
    $display("bench: crowded traffic done");

    // Few words shared by both lanes and many lists
    set_traffic_pressure(1);
    random_traffic(800, contended, 64, 6, 35, 15, 5, 35);
    settle(80000);
    drain_lists();
    $display("bench: contended traffic done");

    read_back(wide);
    read_back(crowded);
    read_back(contended);
    settle();
    set_traffic_pressure(0);
    check_registers(1'b0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("bench: run %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "workload": test_workload();
      "rates": test_rates();
      "chain": test_chain();
      "atomics": test_atomics();
      "counters": test_counters();
      "misses": test_misses();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "random": test_random();
      default: abort($sformatf("unknown run %s", test_name));
    endcase
    settle();
    verifier.verify_words();
    $display("bench: run %s finished at cycle %0d, %0d responses", test_name, cycle,
             verifier.responses[0] + verifier.responses[1]);
    $display("bench: host took %0d reads (%0d of words already being read) and %0d writebacks, and returned %0d fills (%0d from before a core reset)",
             host.reads_accepted, host.repeated_reads, host.writes_accepted, host.fills_returned,
             host.stale_fills_returned);
    finish_run();
  end

endmodule
