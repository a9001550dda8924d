// Keyed write queue
module tae_write_queue #(
  parameter int DEPTH      = 4,
  parameter int KEY_WIDTH  = 8,
  parameter int DATA_WIDTH = 64
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          push,
  input  logic [KEY_WIDTH-1:0]          push_key,
  input  logic [DATA_WIDTH-1:0]         push_data,
  input  logic                          pop,

  output logic                          head_valid,
  output logic [KEY_WIDTH-1:0]          head_key,
  output logic [DATA_WIDTH-1:0]         head_data,
  output logic [2:0]                    head_wait,

  input  logic [KEY_WIDTH-1:0]          lookup_key_next,
  output logic                          lookup_hit,
  output logic [DATA_WIDTH-1:0]         lookup_data,
  input  logic [KEY_WIDTH-1:0]          probe_key,
  output logic                          probe_hit,

  output logic [$clog2(DEPTH+1)-1:0]    count,
  output logic [$clog2(DEPTH+1)-1:0]    count_next
);

  localparam int PW = $clog2(DEPTH);
  localparam logic [PW-1:0] LAST = PW'(DEPTH - 1);
  localparam int CW = $clog2(DEPTH+1);

  logic                  entry_valid [DEPTH];
  logic [KEY_WIDTH-1:0]  entry_key   [DEPTH];
  logic [DATA_WIDTH-1:0] entry_data  [DEPTH];
  logic [PW-1:0]         head;
  logic [PW-1:0]         tail;

  logic                  merge;
  logic [PW-1:0]         merge_index;
  logic [DEPTH-1:0]      entry_load;

  // Find an entry of the same key to overwrite
  // A head that is written out at this edge and overwritten at the same edge stays, so that the new
  // data still reaches the macro; the merge then does not wait for the late pop.
  logic keep_head;

  always_comb begin
    merge = 1'b0;
    merge_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && entry_key[i] == push_key) begin
        merge = 1'b1;
        merge_index = PW'(i);
      end
    end
    keep_head = push && merge && merge_index == head;
  end

  // Decode the entry written at this edge
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_load[i] = push && (merge ? merge_index == PW'(i) : tail == PW'(i));
    end
  end

  // Head of the queue
  assign head_valid = entry_valid[head];
  assign head_key   = entry_key[head];
  assign head_data  = entry_data[head];

  // Compare each entry's next key with the lookup key one edge early
  // A lookup looks for the key given at the previous edge, so the key compare is registered and
  // stays off the late path that follows the lookup.
  logic [DEPTH-1:0] lookup_match;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      lookup_match[i] <= (entry_load[i] ? push_key : entry_key[i]) == lookup_key_next;
    end
  end

  // Forward to a read of the same key
  always_comb begin
    lookup_hit = 1'b0;
    lookup_data = '0;
    probe_hit = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && lookup_match[i]) begin
        lookup_hit = 1'b1;
        lookup_data = entry_data[i];
      end
      if (entry_valid[i] && entry_key[i] == probe_key) begin
        probe_hit = 1'b1;
      end
    end
  end

  assign count_next = count + CW'(push && !merge) - CW'(pop && !keep_head);

  // Update occupancy and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= 1'b0;
      end
      head <= '0;
      tail <= '0;
      count <= '0;
      head_wait <= '0;
    end else begin
      if (pop && !keep_head) begin
        entry_valid[head] <= 1'b0;
        head <= (head == LAST) ? '0 : head + 1'b1;
      end
      if (push && !merge) begin
        entry_valid[tail] <= 1'b1;
        tail <= (tail == LAST) ? '0 : tail + 1'b1;
      end
      count <= count_next;
      if ((pop && !keep_head) || !head_valid) begin
        head_wait <= '0;
      end else if (head_wait != 3'd7) begin
        head_wait <= head_wait + 1'b1;
      end
    end
  end

  // Store key and data behind one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    tae_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [KEY_WIDTH-1:0]  stored_key;
    logic [DATA_WIDTH-1:0] stored_data;

    always_ff @(posedge entry_clk) begin
      stored_key  <= push_key;
      stored_data <= push_data;
    end

    assign entry_key[i]  = stored_key;
    assign entry_data[i] = stored_data;
  end

  // Check capacity
  always_ff @(posedge clk) begin
    if (!rst && push && !merge && !pop) begin
      assert (count != CW'(DEPTH));
    end
  end

endmodule
