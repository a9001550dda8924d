// Host memory on the north port
`timescale 1ns / 1ps

module tae_tb_host (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        north_req_valid,
  output logic        north_req_ready,
  input  logic        north_req_write,
  input  logic [47:0] north_req_addr,
  input  logic [63:0] north_req_data,
  input  logic [6:0]  north_req_id,
  output logic        north_fill_valid,
  input  logic        north_fill_ready,
  output logic [63:0] north_fill_data,
  output logic [6:0]  north_fill_id
);

  import tae_tb_pkg::*;

  typedef struct {
    logic [6:0]  id;
    logic [47:0] address;
    logic [63:0] data;
    longint      due;
    bit          stale;
  } read_t;

  // Knobs
  int ready_percent = 100;
  int stall_percent = 0;
  int stall_max = 1;
  int fill_delay_min = 4;
  int fill_delay_max = 24;
  int fill_gap_percent = 0;
  bit hold_fills = 1'b0;
  int fill_order = 0;  // 0 any due read, 1 oldest first, 2 newest first
  bit hold_requests = 1'b0;

  // State
  logic [63:0] memory[logic [47:0]];
  bit          resident[logic [47:0]];
  int          pending[logic [47:0]];
  int          set_occupancy[int];
  read_t       reads[$];
  int          presented = -1;
  int          stale_reads = 0;
  int          stall_left = 0;
  longint      cycle = 0;
  longint      reads_accepted = 0;
  longint      writes_accepted = 0;
  longint      fills_returned = 0;
  longint      stale_fills_returned = 0;
  longint      repeated_reads = 0;
  int          error_count = 0;

  // Core reset tracking: edges since the pin fell
  int          reset_edges = 0;
  bit          in_reset = 1'b1;

  // Last request seen, for the hold rule
  bit          last_pending = 1'b0;
  logic [47:0] last_address;
  logic [63:0] last_data;
  logic [6:0]  last_id;
  logic        last_write;

  initial begin
    north_req_ready = 1'b0;
    north_fill_valid = 1'b0;
    north_fill_data = '0;
    north_fill_id = '0;
  end

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 30) $display("ERROR: host: cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [63:0] peek(input logic [47:0] address);
    return memory.exists(address) ? memory[address] : initial_word(address);
  endfunction

  function automatic void poke(input logic [47:0] address, input logic [63:0] value);
    memory[address] = value;
  endfunction

  function automatic int slot_of(input logic [47:0] address);
    return bank_of(address) * 256 + set_of(address);
  endfunction

  function automatic int outstanding_reads();
    return reads.size();
  endfunction

  function automatic void accept_request();
    read_t read;
    int key;
    key = slot_of(north_req_addr);
    if (north_req_addr[2:0] != 3'd0)
      fail($sformatf("request address %h is not word aligned", north_req_addr));
    if (stale_reads > 0)
      fail($sformatf("request to %h while %0d fills from before a core reset are outstanding",
                     north_req_addr, stale_reads));
    if (north_req_write) begin
      writes_accepted++;
      if (!resident.exists(north_req_addr))
        fail($sformatf("writeback of %h, which was not filled since the last core reset or writeback",
                       north_req_addr));
      else begin
        resident.delete(north_req_addr);
        if (!pending.exists(north_req_addr)) set_occupancy[key]--;
      end
      memory[north_req_addr] = north_req_data;
    end else begin
      reads_accepted++;
      if (north_req_data != 64'd0)
        fail($sformatf("fill read of %h carries data %h", north_req_addr, north_req_data));
      foreach (reads[i])
        if (reads[i].id == north_req_id)
          fail($sformatf("fill read of %h reuses id %h of an outstanding read of %h",
                         north_req_addr, north_req_id, reads[i].address));
      // A second read of a word whose fill is still out takes no new way
      if (resident.exists(north_req_addr))
        fail($sformatf("fill read of %h, which is cached (filled and not written back since)", north_req_addr));
      else if (pending.exists(north_req_addr)) begin
        pending[north_req_addr]++;
        repeated_reads++;
      end else if (set_occupancy.exists(key) && set_occupancy[key] >= 2)
        fail($sformatf("fill read of %h into bank %0d set %0d, whose two ways hold words never written back",
                       north_req_addr, bank_of(north_req_addr), set_of(north_req_addr)));
      else begin
        pending[north_req_addr] = 1;
        set_occupancy[key] = set_occupancy.exists(key) ? set_occupancy[key] + 1 : 1;
      end
      read.id = north_req_id;
      read.address = north_req_addr;
      read.data = peek(north_req_addr);
      read.due = cycle + longint'($urandom_range(fill_delay_max, fill_delay_min));
      read.stale = 1'b0;
      reads.push_back(read);
    end
  endfunction

  // Pick any read whose delay has passed, so fills return out of order, unless a fixed order is set
  function automatic int choose_fill();
    int ready_reads[$];
    foreach (reads[i])
      if (reads[i].due <= cycle)
        ready_reads.push_back(i);
    if (ready_reads.size() == 0) return -1;
    if (fill_order == 1) return ready_reads[0];
    if (fill_order == 2) return ready_reads[$];
    return ready_reads[$urandom_range(ready_reads.size() - 1)];
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    // Track the core reset pin
    if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges == 4) begin
        in_reset = 1'b1;
        foreach (reads[i])
          if (!reads[i].stale) begin
            reads[i].stale = 1'b1;
            stale_reads++;
          end
        resident.delete();
        pending.delete();
        set_occupancy.delete();
      end
    end else begin
      reset_edges = 0;
      in_reset = 1'b0;
    end

    // Check the hold rule, except across a core reset
    if (last_pending && core_rst_n && reset_edges == 0) begin
      if (!north_req_valid)
        fail($sformatf("north_req_valid fell without a transfer (address %h)", last_address));
      else if (north_req_addr != last_address || north_req_data != last_data
               || north_req_id != last_id || north_req_write != last_write)
        fail($sformatf("north request changed before its transfer (address %h to %h)",
                       last_address, north_req_addr));
    end
    last_pending = north_req_valid && !north_req_ready && core_rst_n;
    last_address = north_req_addr;
    last_data = north_req_data;
    last_id = north_req_id;
    last_write = north_req_write;

    // Take requests
    if (north_req_valid && north_req_ready) begin
      if (in_reset)
        fail("north request accepted while the core is in reset");
      accept_request();
    end

    // Return fills
    if (north_fill_valid && north_fill_ready) begin
      fills_returned++;
      if (reads[presented].stale) begin
        stale_reads--;
        stale_fills_returned++;
      end else if (pending.exists(reads[presented].address)) begin
        resident[reads[presented].address] = 1'b1;
        pending[reads[presented].address]--;
        if (pending[reads[presented].address] == 0) pending.delete(reads[presented].address);
      end
      reads.delete(presented);
      presented = -1;
    end
    if (presented < 0) begin
      presented = (hold_fills || $urandom_range(99) < fill_gap_percent) ? -1 : choose_fill();
      if (presented >= 0) begin
        north_fill_valid <= 1'b1;
        north_fill_data <= reads[presented].data;
        north_fill_id <= reads[presented].id;
      end else begin
        north_fill_valid <= 1'b0;
      end
    end

    // Drive request ready with optional stalls
    if (stall_left > 0) begin
      stall_left--;
      north_req_ready <= 1'b0;
    end else if (hold_requests) begin
      north_req_ready <= 1'b0;
    end else if ($urandom_range(99) < stall_percent) begin
      stall_left = $urandom_range(stall_max, 1);
      north_req_ready <= 1'b0;
    end else begin
      north_req_ready <= ($urandom_range(99) < ready_percent);
    end
  end

endmodule
