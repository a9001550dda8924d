// Event port skid buffer
module tae_event (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_enable,

  input  logic        event_valid,
  output logic        event_ready,
  input  logic [31:0] event_data,

  output logic        ev_valid,
  output logic [7:0]  ev_counter,
  output logic [23:0] ev_increment,
  input  logic        ev_ready
);

  logic        ready_q;
  logic        head_valid;
  logic [31:0] head_data;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        spare_clock;

  logic accept;
  logic take;
  logic head_free;
  logic head_load;
  logic spare_load;
  logic head_valid_next;
  logic spare_valid_next;

  // Port handshake
  assign event_ready = ready_q & port_enable;
  assign accept      = event_valid & event_ready;
  assign take        = head_valid & ev_ready;
  assign head_free   = !head_valid | take;

  // Refill the head from the spare first, so events leave in order
  assign head_load        = head_free & (spare_valid | accept);
  assign spare_load       = accept & (!head_free | spare_valid);
  assign head_valid_next  = head_free ? (spare_valid | accept) : 1'b1;
  assign spare_valid_next = spare_load | (spare_valid & !head_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready_q     <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= spare_valid ? spare_data : event_data;
    end
  end

  // Gate the spare register, which loads only when the head is held
  tae_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= event_data;
  end

  // Outputs
  assign ev_valid     = head_valid;
  assign ev_counter   = head_data[31:24];
  assign ev_increment = head_data[23:0];

endmodule
