// Response, ordering and reset checks for Lynden-TAE
`timescale 1ns / 1ps

module tae_tb_checker (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         cmd_valid,
  input logic         cmd_ready,
  input logic [255:0] cmd_data,
  input logic         event_valid,
  input logic         event_ready,
  input logic [31:0]  event_data,
  input logic         rsp0_valid,
  input logic         rsp0_ready,
  input logic [95:0]  rsp0_data,
  input logic         rsp1_valid,
  input logic         rsp1_ready,
  input logic [95:0]  rsp1_data,
  input logic         north_req_valid,
  input logic         north_req_ready,
  input logic         north_req_write,
  input logic [47:0]  north_req_addr,
  input logic [63:0]  north_req_data,
  input logic         north_fill_valid,
  input logic         north_fill_ready
);

  import tae_tb_pkg::*;

  localparam int KIND_EXECUTE = 0;
  localparam int KIND_POST = 1;
  localparam int KIND_ERROR = 2;

  localparam int CORE_RUN = 0;
  localparam int CORE_FALLING = 1;
  localparam int CORE_RESET = 2;
  localparam int CORE_INIT = 3;

  localparam int INIT_MIN_EDGES = 256;
  localparam int INIT_LIMIT_EDGES = 4000;
  localparam longint SEARCH_LIMIT = 400000;

  typedef struct {
    command_t cmd;
    int       kind;
    longint   order;
    longint   accept_cycle;
    bit       maybe_full;
  } record_t;

  typedef struct {
    int          group;
    longint      order;
    longint      accept_cycle;
    logic [3:0]  opcode;
    logic [63:0] operand;
    logic [63:0] compare;
    bit          known;
    logic [63:0] old_value;
    longint      response_cycle;
    logic [15:0] tag;
  } access_t;

  typedef struct {
    logic [63:0] data;
    longint      cycle;
  } writeback_t;

  longint      cycle = 0;
  int          error_count = 0;

  // Core reset state
  int          core_state = CORE_RESET;
  int          state_edges = -4;
  int          epoch = 0;
  int          core_resets = 0;

  // Configuration as the bench has set it
  bit          release_allowed = 1'b1;
  bit          release_required = 1'b1;
  bit          completion_enabled = 1'b1;

  // Commands in flight
  record_t     outstanding[int];
  bit          lost[int];
  longint      accept_order = 0;
  longint      accept_cycle_of[int];
  longint      response_cycle_of[int];
  response_t   response_of[int];

  // Counters and lists
  logic [31:0] event_sum[COUNTERS];
  logic [31:0] event_settled[COUNTERS];
  longint      event_unsettled[COUNTERS];
  logic [31:0] completions[COUNTERS];
  longint      completions_pending[COUNTERS];
  int          lists[COUNTERS][$];
  bit          must_release[int];
  int          table_upper = 0;

  // Words
  logic [63:0] memory[logic [47:0]];
  logic [63:0] base_value[logic [47:0]];
  access_t     history[logic [47:0]][$];
  writeback_t  writebacks[logic [47:0]][$];

  // Counts since the last core reset
  longint      executed_count = 0;
  longint      error_responses = 0;
  longint      fill_reads = 0;
  longint      writeback_count = 0;
  longint      responses[2];
  longint      status_three = 0;
  longint      releases = 0;

  // Measurement window
  longint      window_from = -1;
  longint      window_to = -1;
  longint      window_responses = 0;
  longint      window_completions = 0;
  longint      window_stream[2];
  longint      window_commands = 0;
  longint      window_events = 0;
  realtime     window_from_time = 0;
  realtime     window_to_time = 0;

  // Directed expectations
  bit          directed_strict = 1'b0;
  int          current_stage = 1;
  response_t   expected_response[int];
  int          expected_stream[int];
  int          expected_stage[int];
  bit          expected_check_old[int];
  int          expected_waiting = 0;

  // Hold rule on the response streams
  bit          hold_pending[2];
  logic [95:0] hold_data[2];

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) $display("ERROR: checker: cycle %0d: %s", cycle, message);
    if (error_count == 40) $display("ERROR: checker: later errors are counted but not printed");
  endfunction

  function automatic logic [63:0] memory_value(input logic [47:0] address);
    return memory.exists(address) ? memory[address] : initial_word(address);
  endfunction

  function automatic void poke(input logic [47:0] address, input logic [63:0] value);
    memory[address] = value;
  endfunction

  function automatic logic [31:0] count_of(input int counter);
    return event_sum[counter] + completions[counter];
  endfunction

  function automatic int table_in_use();
    int total;
    total = 0;
    for (int c = 0; c < COUNTERS; c++) total += lists[c].size();
    return total;
  endfunction

  function automatic bit core_running();
    return core_state == CORE_RUN;
  endfunction

  function automatic int list_size(input int counter);
    return lists[counter].size();
  endfunction

  function automatic logic [31:0] list_threshold(input int counter, input int index);
    return outstanding[lists[counter][index]].cmd.threshold;
  endfunction

  function automatic bit tag_busy(input logic [15:0] tag);
    return outstanding.exists(int'(tag)) || expected_response.exists(int'(tag));
  endfunction

  function automatic bit answered(input logic [15:0] tag);
    return response_cycle_of.exists(int'(tag));
  endfunction

  function automatic longint answer_cycle(input logic [15:0] tag);
    return response_cycle_of.exists(int'(tag)) ? response_cycle_of[int'(tag)] : -1;
  endfunction

  function automatic longint accept_cycle(input logic [15:0] tag);
    return accept_cycle_of.exists(int'(tag)) ? accept_cycle_of[int'(tag)] : -1;
  endfunction

  // Directed expectations
  function automatic void expect_response(input logic [95:0] word, input int stream, input int stage,
                                          input bit check_old);
    response_t response;
    response = word;
    if (expected_response.exists(int'(response.tag)))
      fail($sformatf("two expectations for tag %h", response.tag));
    expected_response[int'(response.tag)] = response;
    expected_stream[int'(response.tag)] = stream;
    expected_stage[int'(response.tag)] = stage;
    expected_check_old[int'(response.tag)] = check_old;
    expected_waiting++;
  endfunction

  function automatic void check_expected(input int stream, input response_t seen);
    int tag;
    response_t want;
    tag = int'(seen.tag);
    if (!expected_response.exists(tag)) begin
      if (directed_strict)
        fail($sformatf("response for tag %h on rsp%0d has no expectation in stage %0d (released too early?)",
                       seen.tag, stream, current_stage));
      return;
    end
    want = expected_response[tag];
    if (expected_stream[tag] != stream || want.status != seen.status || want.source != seen.source
        || want.opcode != seen.opcode || (expected_check_old[tag] && want.old_value != seen.old_value))
      fail($sformatf("tag %h: expected rsp%0d status %0d source %0d opcode %0d old %h, seen rsp%0d status %0d source %0d opcode %0d old %h",
                     seen.tag, expected_stream[tag], want.status, want.source, want.opcode, want.old_value,
                     stream, seen.status, seen.source, seen.opcode, seen.old_value));
    if (expected_stage[tag] > current_stage)
      fail($sformatf("tag %h answered in stage %0d, expected in stage %0d", seen.tag, current_stage,
                     expected_stage[tag]));
    expected_response.delete(tag);
    expected_stream.delete(tag);
    expected_stage.delete(tag);
    expected_check_old.delete(tag);
    expected_waiting--;
  endfunction

  // Accepted command
  function automatic void accept_command(input command_t cmd);
    record_t record;
    int tag;
    tag = int'(cmd.tag);
    record.cmd = cmd;
    record.order = accept_order++;
    record.accept_cycle = cycle;
    record.maybe_full = 1'b0;
    if (!valid_opcode(cmd.opcode) || cmd.address[2:0] != 3'd0) record.kind = KIND_ERROR;
    else if (cmd.post) record.kind = KIND_POST;
    else record.kind = KIND_EXECUTE;
    if (outstanding.exists(tag))
      fail($sformatf("bench reused tag %h while it is outstanding", cmd.tag));
    lost.delete(tag);
    if (record.kind != KIND_ERROR) begin
      if (!base_value.exists(cmd.address)) base_value[cmd.address] = memory_value(cmd.address);
      if (cmd.completion_enable) completions_pending[cmd.completion_counter]++;
    end
    if (record.kind == KIND_POST) begin
      record.maybe_full = table_upper >= TABLE_ENTRIES;
      table_upper++;
      lists[cmd.trigger_counter].push_back(tag);
    end
    outstanding[tag] = record;
    accept_cycle_of[tag] = cycle;
  endfunction

  function automatic void accept_event(input event_t value);
    event_sum[value.counter] += 32'(value.increment);
    event_unsettled[value.counter] += longint'(value.increment);
  endfunction

  function automatic void remove_from_list(input int counter, input int tag, output int position);
    position = -1;
    foreach (lists[counter][i])
      if (lists[counter][i] == tag) position = i;
    if (position >= 0) lists[counter].delete(position);
  endfunction

  function automatic void add_access(input record_t record, input bit known, input logic [63:0] old_value);
    access_t access;
    access.group = (record.kind == KIND_POST) ? 1 + int'(record.cmd.trigger_counter) : 0;
    access.order = record.order;
    access.accept_cycle = record.accept_cycle;
    access.opcode = record.cmd.opcode;
    access.operand = record.cmd.operand;
    access.compare = record.cmd.compare;
    access.known = known;
    access.old_value = old_value;
    access.response_cycle = cycle;
    access.tag = record.cmd.tag;
    history[record.cmd.address].push_back(access);
  endfunction

  // A release must have been due for some count that the counter can hold now
  function automatic void check_release(input record_t record, input int tag);
    int counter;
    int position;
    logic [31:0] low;
    longint span;
    int earlier_tag;
    counter = int'(record.cmd.trigger_counter);
    low = event_settled[counter] + completions[counter];
    span = event_unsettled[counter] + completions_pending[counter];
    if (!release_allowed)
      fail($sformatf("tag %h released on counter %0d while release enable is clear", record.cmd.tag, counter));
    if (!maybe_due(low, span, record.cmd.threshold))
      fail($sformatf("tag %h released on counter %0d before its threshold %h (count at most %h)",
                     record.cmd.tag, counter, record.cmd.threshold, low + 32'(span)));
    position = -1;
    foreach (lists[counter][i])
      if (lists[counter][i] == tag) position = i;
    if (position < 0) begin
      fail($sformatf("tag %h released from counter %0d but is not in its list", record.cmd.tag, counter));
      return;
    end
    for (int i = 0; i < position; i++) begin
      earlier_tag = lists[counter][i];
      if (outstanding[earlier_tag].maybe_full) continue;
      must_release[earlier_tag] = 1'b1;
      if (!maybe_due(low, span, outstanding[earlier_tag].cmd.threshold))
        fail($sformatf("tag %h released on counter %0d past tag %h, whose threshold %h was not reached",
                       record.cmd.tag, counter, earlier_tag[15:0], outstanding[earlier_tag].cmd.threshold));
    end
    lists[counter].delete(position);
  endfunction

  // Response seen on a stream
  function automatic void take_response(input int stream, input response_t seen);
    int tag;
    int position;
    record_t record;
    bit error_status;
    tag = int'(seen.tag);
    responses[stream]++;
    if (cycle >= window_from && cycle < window_to) begin
      window_responses++;
      window_stream[stream]++;
    end
    if (seen.reserved != 8'd0)
      fail($sformatf("rsp%0d tag %h has reserved bits %h", stream, seen.tag, seen.reserved));
    if (!outstanding.exists(tag)) begin
      if (lost.exists(tag))
        fail($sformatf("rsp%0d answers tag %h, a command lost in a core reset", stream, seen.tag));
      else
        fail($sformatf("rsp%0d tag %h matches no outstanding command", stream, seen.tag));
      return;
    end
    record = outstanding[tag];
    response_cycle_of[tag] = cycle;
    response_of[tag] = seen;
    check_expected(stream, seen);
    if (seen.opcode != record.cmd.opcode)
      fail($sformatf("tag %h: opcode %0d, command had %0d", seen.tag, seen.opcode, record.cmd.opcode));
    error_status = seen.status != 3'd0;
    if (error_status) begin
      error_responses++;
      if (seen.old_value != 64'd0)
        fail($sformatf("tag %h: status %0d with old value %h", seen.tag, seen.status, seen.old_value));
      if (stream != 0 || seen.source != 1'b0)
        fail($sformatf("tag %h: status %0d on rsp%0d with source %0d", seen.tag, seen.status, stream,
                       seen.source));
    end
    case (record.kind)
      KIND_ERROR: begin
        if (!valid_opcode(record.cmd.opcode) && record.cmd.address[2:0] != 3'd0) begin
          if (seen.status != 3'd1 && seen.status != 3'd2)
            fail($sformatf("tag %h: reserved opcode at a misaligned address gave status %0d", seen.tag,
                           seen.status));
        end else if (!valid_opcode(record.cmd.opcode)) begin
          if (seen.status != 3'd1)
            fail($sformatf("tag %h: reserved opcode %0d gave status %0d", seen.tag, record.cmd.opcode,
                           seen.status));
        end else if (seen.status != 3'd2)
          fail($sformatf("tag %h: misaligned address %h gave status %0d", seen.tag, record.cmd.address,
                         seen.status));
      end
      KIND_EXECUTE: begin
        if (stream != 0 || seen.status != 3'd0 || seen.source != 1'b0)
          fail($sformatf("tag %h: incoming atomic answered on rsp%0d status %0d source %0d", seen.tag,
                         stream, seen.status, seen.source));
      end
      default: begin
        if (stream == 0) begin
          if (seen.status != 3'd3)
            fail($sformatf("tag %h: post answered on rsp0 with status %0d", seen.tag, seen.status));
          else begin
            status_three++;
            if (!record.maybe_full)
              fail($sformatf("tag %h: table full reported while at most %0d entries could be in use",
                             seen.tag, TABLE_ENTRIES - 1));
          end
          remove_from_list(int'(record.cmd.trigger_counter), tag, position);
          must_release.delete(tag);
          table_upper--;
        end else begin
          if (seen.status != 3'd0 || seen.source != 1'b1)
            fail($sformatf("tag %h: release answered with status %0d source %0d", seen.tag, seen.status,
                           seen.source));
          check_release(record, tag);
          must_release.delete(tag);
          table_upper--;
          releases++;
        end
      end
    endcase
    if (record.kind != KIND_ERROR && record.cmd.completion_enable)
      completions_pending[record.cmd.completion_counter]--;
    if (!error_status && record.kind != KIND_ERROR && !(record.kind == KIND_POST && stream == 0)) begin
      executed_count++;
      add_access(record, 1'b1, seen.old_value);
      if (record.cmd.completion_enable && completion_enabled) begin
        completions[record.cmd.completion_counter]++;
        if (cycle >= window_from && cycle < window_to) window_completions++;
      end
    end
    outstanding.delete(tag);
  endfunction

  // Search for an order of one word's atomics and writebacks that explains every old value and every
  // writeback. Atomics of one group (incoming, or one list) keep their order. A writeback comes after
  // every atomic answered before it and before every atomic accepted after it, and carries the value
  // of that point. Candidates are tried in the order of their response times, so the first path is
  // usually right and the search seldom backs up.
  function automatic bit order_word(input logic [47:0] address, output string why);
    access_t nodes[$];
    access_t node;
    writeback_t word_writebacks[$];
    int group_start[$];
    int group_length[$];
    int position[$];
    int writebacks_needed[$];
    int atomics_needed[$][$];
    int frame_group[$];
    int frame_position[$];
    int frame_choice[$];
    logic [63:0] frame_value[$];
    int candidate_group[$];
    int candidate_option[$];
    longint candidate_key[$];
    bit dead[string];
    logic [63:0] value;
    int placed_writebacks;
    int groups;
    int choice;
    int deepest;
    string deepest_note;
    string key;
    longint steps;
    bit complete;
    bit allowed;

    // Sort atomics by group and order, and build the groups
    nodes = history.exists(address) ? history[address] : nodes;
    for (int i = 1; i < nodes.size(); i++) begin
      node = nodes[i];
      for (int j = i - 1; j >= 0; j--) begin
        if (nodes[j].group > node.group || (nodes[j].group == node.group && nodes[j].order > node.order)) begin
          nodes[j + 1] = nodes[j];
          nodes[j] = node;
        end else break;
      end
    end
    foreach (nodes[i]) begin
      if (i == 0 || nodes[i].group != nodes[i - 1].group) begin
        group_start.push_back(i);
        group_length.push_back(0);
        position.push_back(0);
      end
      group_length[group_length.size() - 1]++;
    end
    groups = group_start.size();
    if (writebacks.exists(address)) word_writebacks = writebacks[address];

    // Precompute the writebacks that must come before each atomic, and the atomics before each writeback
    foreach (nodes[i]) begin
      int needed;
      needed = 0;
      foreach (word_writebacks[w])
        if (word_writebacks[w].cycle < nodes[i].accept_cycle) needed = w + 1;
      writebacks_needed.push_back(needed);
    end
    foreach (word_writebacks[w]) begin
      int needed[$];
      for (int g = 0; g < groups; g++) begin
        needed.push_back(0);
        for (int k = 0; k < group_length[g]; k++)
          if (nodes[group_start[g] + k].known && nodes[group_start[g] + k].response_cycle < word_writebacks[w].cycle)
            needed[g] = k + 1;
      end
      atomics_needed.push_back(needed);
    end

    value = base_value.exists(address) ? base_value[address] : memory_value(address);
    placed_writebacks = 0;
    choice = 0;
    steps = 0;
    deepest = -1;
    deepest_note = "";
    why = "";

    forever begin
      complete = placed_writebacks == word_writebacks.size();
      for (int g = 0; g < groups; g++)
        if (position[g] < group_length[g]) complete = 1'b0;
      if (complete) return 1'b1;

      // List what may come next, earliest response first
      candidate_group.delete();
      candidate_option.delete();
      candidate_key.delete();
      for (int g = 0; g < groups; g++) begin
        if (position[g] >= group_length[g]) continue;
        node = nodes[group_start[g] + position[g]];
        allowed = (!node.known || node.old_value == value)
                  && placed_writebacks >= writebacks_needed[group_start[g] + position[g]];
        if (allowed) begin
          candidate_group.push_back(g);
          candidate_option.push_back(0);
          candidate_key.push_back(node.known ? 2 * node.response_cycle - 20 : 64'h3FFF_FFFF_FFFF_FFFF);
        end
        allowed = 1'b1;
        for (int k = position[g]; k < group_length[g]; k++)
          if (nodes[group_start[g] + k].known) allowed = 1'b0;
        if (allowed) begin
          candidate_group.push_back(g);
          candidate_option.push_back(1);
          candidate_key.push_back(64'h3FFF_FFFF_FFFF_FFFF + 1);
        end
      end
      if (placed_writebacks < word_writebacks.size() && word_writebacks[placed_writebacks].data == value) begin
        allowed = 1'b1;
        for (int g = 0; g < groups; g++)
          if (position[g] < atomics_needed[placed_writebacks][g]) allowed = 1'b0;
        if (allowed) begin
          candidate_group.push_back(-1);
          candidate_option.push_back(0);
          candidate_key.push_back(2 * word_writebacks[placed_writebacks].cycle);
        end
      end
      for (int i = 1; i < candidate_key.size(); i++)
        for (int j = i; j > 0 && candidate_key[j - 1] > candidate_key[j]; j--) begin
          longint key_swap;
          int swap;
          key_swap = candidate_key[j];
          candidate_key[j] = candidate_key[j - 1];
          candidate_key[j - 1] = key_swap;
          swap = candidate_group[j];
          candidate_group[j] = candidate_group[j - 1];
          candidate_group[j - 1] = swap;
          swap = candidate_option[j];
          candidate_option[j] = candidate_option[j - 1];
          candidate_option[j - 1] = swap;
        end

      // A step that leaves the word unchanged, or a writeback, can always be taken at once: moving it
      // earlier breaks no order that a later placement would keep, so the search does not branch on it.
      for (int i = 0; i < candidate_group.size(); i++) begin
        bit settles;
        settles = candidate_group[i] < 0;
        if (candidate_group[i] >= 0 && candidate_option[i] == 0) begin
          node = nodes[group_start[candidate_group[i]] + position[candidate_group[i]]];
          settles = alu(node.opcode, value, node.operand, node.compare) == value;
        end
        if (settles) begin
          candidate_group = '{candidate_group[i]};
          candidate_option = '{candidate_option[i]};
          candidate_key = '{candidate_key[i]};
          break;
        end
      end

      // Note the deepest point reached, for the report
      if (frame_group.size() > deepest) begin
        deepest = frame_group.size();
        deepest_note = $sformatf("after %0d steps the word holds %h; next in each group:", deepest, value);
        for (int g = 0; g < groups; g++)
          if (position[g] < group_length[g]) begin
            node = nodes[group_start[g] + position[g]];
            deepest_note = {deepest_note, $sformatf(" tag %h (%s, op %0d, answered at %0d) saw %h", node.tag,
                            node.group == 0 ? "incoming" : $sformatf("list %0d", node.group - 1),
                            node.opcode, node.response_cycle, node.known ? node.old_value : 64'hx)};
          end
        if (placed_writebacks < word_writebacks.size())
          deepest_note = {deepest_note, $sformatf(" writeback at cycle %0d of %h",
                          word_writebacks[placed_writebacks].cycle, word_writebacks[placed_writebacks].data)};
      end

      key = $sformatf("%h,%0d", value, placed_writebacks);
      foreach (position[g]) key = {key, $sformatf(",%0d", position[g])};
      if (choice < candidate_group.size() && !dead.exists(key)) begin
        // Take the next candidate
        frame_group.push_back(candidate_group[choice]);
        frame_position.push_back(candidate_group[choice] < 0 ? placed_writebacks : position[candidate_group[choice]]);
        frame_choice.push_back(choice);
        frame_value.push_back(value);
        if (candidate_group[choice] < 0) begin
          placed_writebacks++;
        end else if (candidate_option[choice] == 0) begin
          node = nodes[group_start[candidate_group[choice]] + position[candidate_group[choice]]];
          value = alu(node.opcode, value, node.operand, node.compare);
          position[candidate_group[choice]]++;
        end else begin
          position[candidate_group[choice]] = group_length[candidate_group[choice]];
        end
        choice = 0;
      end else begin
        // Back up one step
        dead[key] = 1'b1;
        if (frame_group.size() == 0) begin
          why = deepest_note;
          return 1'b0;
        end
        if (frame_group[$] < 0) placed_writebacks = frame_position[$];
        else position[frame_group[$]] = frame_position[$];
        value = frame_value[$];
        choice = frame_choice[$] + 1;
        void'(frame_group.pop_back());
        void'(frame_position.pop_back());
        void'(frame_choice.pop_back());
        void'(frame_value.pop_back());
        steps++;
        if (steps > SEARCH_LIMIT) begin
          why = {"search limit reached; ", deepest_note};
          return 1'b0;
        end
      end
    end
  endfunction

  function automatic void verify_words();
    string why;
    int checked;
    checked = 0;
    foreach (history[address]) begin
      checked++;
      if (!order_word(address, why))
        fail($sformatf("word %h (%0d atomics): no order allowed for one word explains the old values: %s",
                       address, history[address].size(), why));
    end
    foreach (writebacks[address])
      if (!history.exists(address))
        fail($sformatf("writeback of word %h, which no atomic touched since the last core reset", address));
    $display("checker: %0d words checked for a serial order (epoch %0d)", checked, epoch);
  endfunction

  // Start every count from zero, whatever the simulator put in the variables
  function automatic void clear_counts();
    for (int c = 0; c < COUNTERS; c++) begin
      event_sum[c] = 32'd0;
      event_settled[c] = 32'd0;
      event_unsettled[c] = 0;
      completions[c] = 32'd0;
      completions_pending[c] = 0;
      lists[c].delete();
    end
    table_upper = 0;
    executed_count = 0;
    error_responses = 0;
    fill_reads = 0;
    expected_response.delete();
    expected_stream.delete();
    expected_stage.delete();
    expected_check_old.delete();
    expected_waiting = 0;
  endfunction

  initial begin
    clear_counts();
    responses = '{0, 0};
    window_stream = '{0, 0};
    hold_pending = '{1'b0, 1'b0};
  end

  function automatic void close_epoch();
    foreach (outstanding[tag]) begin
      if (outstanding[tag].kind != KIND_ERROR) add_access(outstanding[tag], 1'b0, 64'd0);
      lost[tag] = 1'b1;
    end
    verify_words();
    outstanding.delete();
    history.delete();
    writebacks.delete();
    base_value.delete();
    must_release.delete();
    clear_counts();
    epoch++;
  endfunction

  // Events accepted so far have reached their counters
  function automatic void clear_window(input longint from, input longint to);
    window_from = from;
    window_to = to;
    window_responses = 0;
    window_completions = 0;
    window_stream = '{0, 0};
    window_commands = 0;
    window_events = 0;
  endfunction

  function automatic void report_window(input string name);
    $display("%s: %0d cycles from cycle %0d: %0d commands and %0d events taken, %0d responses on rsp0, %0d on rsp1",
             name, window_to - window_from, window_from, window_commands, window_events, window_stream[0],
             window_stream[1]);
  endfunction

  function automatic void settle_point();
    for (int c = 0; c < COUNTERS; c++) begin
      event_settled[c] = event_sum[c];
      event_unsettled[c] = 0;
    end
  endfunction

  // Nothing is left that the block still owes
  function automatic bit quiet(output string reason);
    int head;
    reason = "";
    if (!core_running()) begin
      reason = "core not running";
      return 1'b0;
    end
    if (rsp0_valid || rsp1_valid) begin
      reason = "response waiting on a stream";
      return 1'b0;
    end
    foreach (outstanding[tag])
      if (outstanding[tag].kind != KIND_POST
          || (outstanding[tag].maybe_full && cycle - outstanding[tag].accept_cycle < 200)) begin
        reason = $sformatf("tag %h accepted at cycle %0d has no response", tag[15:0], outstanding[tag].accept_cycle);
        return 1'b0;
      end
    foreach (must_release[tag]) begin
      reason = $sformatf("tag %h was passed by a later entry of its list but is not released", tag[15:0]);
      return 1'b0;
    end
    if (release_required)
      for (int c = 0; c < COUNTERS; c++)
        if (lists[c].size() > 0) begin
          head = lists[c][0];
          if (is_due(count_of(c), outstanding[head].cmd.threshold)) begin
            reason = $sformatf("head tag %h of counter %0d is due (count %h, threshold %h) but not released",
                               head[15:0], c, count_of(c), outstanding[head].cmd.threshold);
            return 1'b0;
          end
        end
    if (expected_waiting > 0) begin
      foreach (expected_stage[tag])
        if (expected_stage[tag] <= current_stage) begin
          reason = $sformatf("expected response for tag %h (stage %0d) not seen", tag[15:0], expected_stage[tag]);
          return 1'b0;
        end
    end
    return 1'b1;
  endfunction

  function automatic void track_state();
    case (core_state)
      CORE_RUN: begin
        if (!core_rst_n) begin
          core_state = CORE_FALLING;
          state_edges = 1;
        end
      end
      CORE_FALLING: begin
        state_edges++;
        if (core_rst_n) fail("core reset pin held low for fewer than four edges");
        if (state_edges >= 4) begin
          close_epoch();
          core_state = CORE_RESET;
          core_resets++;
        end
      end
      CORE_RESET: begin
        if (core_rst_n) begin
          core_state = CORE_INIT;
          state_edges = 1;
        end else begin
          state_edges++;
        end
      end
      default: begin
        if (!core_rst_n) begin
          core_state = CORE_FALLING;
          state_edges = 1;
        end else begin
          state_edges++;
          if (cmd_ready || event_ready || north_fill_ready) begin
            if (state_edges < INIT_MIN_EDGES)
              fail($sformatf("a ready rose %0d edges after the core reset pin rose, before the 256-edge clear",
                             state_edges));
            core_state = CORE_RUN;
          end else if (state_edges == INIT_LIMIT_EDGES) begin
            fail($sformatf("core still initializing %0d edges after its reset pin rose", state_edges));
          end
        end
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    response_t seen[2];
    cycle <= cycle + 1;
    if (cycle == window_from) window_from_time = $realtime;
    if (cycle == window_to) window_to_time = $realtime;

    track_state();

    // Ports behind a reset take nothing and offer nothing. At power-up the pin has no falling edge and
    // the synchronizer starts from any value, so the count starts four edges back.
    if ((core_state == CORE_RESET && state_edges >= 4) || core_state == CORE_INIT) begin
      if (core_state == CORE_RESET && (cmd_ready || event_ready || north_fill_ready))
        fail($sformatf("ready high %0d edges after core_rst_n fell (cmd %b, event %b, fill %b)", state_edges,
                       cmd_ready, event_ready, north_fill_ready));
      if (rsp0_valid || rsp1_valid)
        fail($sformatf("response valid during core reset or initialization (rsp0 %b, rsp1 %b)", rsp0_valid,
                       rsp1_valid));
      if (rsp0_valid && rsp0_ready) take_response(0, response_t'(rsp0_data));
      if (rsp1_valid && rsp1_ready) take_response(1, response_t'(rsp1_data));
      if (north_req_valid)
        fail("north_req_valid high during core reset or initialization");
    end

    // Hold rule on the response streams
    seen[0] = rsp0_data;
    seen[1] = rsp1_data;
    if (core_state == CORE_RUN && core_rst_n) begin
      if (hold_pending[0] && (!rsp0_valid || rsp0_data != hold_data[0]))
        fail($sformatf("rsp0 dropped or changed a response before its transfer (tag %h)", hold_data[0][79:64]));
      if (hold_pending[1] && (!rsp1_valid || rsp1_data != hold_data[1]))
        fail($sformatf("rsp1 dropped or changed a response before its transfer (tag %h)", hold_data[1][79:64]));
    end
    hold_pending[0] = rsp0_valid && !rsp0_ready;
    hold_pending[1] = rsp1_valid && !rsp1_ready;
    hold_data[0] = rsp0_data;
    hold_data[1] = rsp1_data;

    // Keep the same memory as the host, whatever state the core is in
    if (north_req_valid && north_req_ready && north_req_write) memory[north_req_addr] = north_req_data;

    if (core_state == CORE_RUN || core_state == CORE_FALLING) begin
      if (rsp0_valid && rsp0_ready) take_response(0, seen[0]);
      if (rsp1_valid && rsp1_ready) take_response(1, seen[1]);
      if (cmd_valid && cmd_ready) accept_command(command_t'(cmd_data));
      if (event_valid && event_ready) accept_event(event_t'(event_data));
      if (cycle >= window_from && cycle < window_to) begin
        if (cmd_valid && cmd_ready) window_commands++;
        if (event_valid && event_ready) window_events++;
      end
      if (north_req_valid && north_req_ready) begin
        if (north_req_write) begin
          writebacks[north_req_addr].push_back('{north_req_data, cycle});
          writeback_count++;
        end else begin
          fill_reads++;
        end
      end
    end else if (((core_state == CORE_RESET && state_edges >= 4) || core_state == CORE_INIT)
                 && ((cmd_valid && cmd_ready) || (event_valid && event_ready)
                     || (north_fill_valid && north_fill_ready) || (north_req_valid && north_req_ready))) begin
      fail($sformatf("transfer during core reset or initialization (cmd %b, event %b, fill %b, north request %b)",
                     cmd_valid && cmd_ready, event_valid && event_ready, north_fill_valid && north_fill_ready,
                     north_req_valid && north_req_ready));
    end
  end

endmodule
