// Register ring node
module tae_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        clk,
  input  logic        rst,
  input  logic        por,
  output logic        cfg_release_enable,
  output logic        cfg_completion_enable,
  output logic        cfg_loaded,

  input  logic [9:0]  trigger_entries_in_use,
  input  logic [5:0]  sb_entries_in_use,
  input  logic        initializing,
  input  logic        generation,
  input  logic [31:0] executed_count,
  input  logic [31:0] miss_count,
  input  logic [31:0] error_count
);

  localparam logic [31:0] ID_VALUE        = 32'h7AE0_0100;
  localparam logic [1:0]  CONTROL_DEFAULT = 2'b11;

  localparam logic [7:0]  REG_ID       = 8'd0;
  localparam logic [7:0]  REG_CONTROL  = 8'd1;
  localparam logic [7:0]  REG_SCRATCH  = 8'd2;
  localparam logic [7:0]  REG_STATUS   = 8'd3;
  localparam logic [7:0]  REG_EXECUTED = 8'd4;
  localparam logic [7:0]  REG_MISSES   = 8'd5;
  localparam logic [7:0]  REG_ERRORS   = 8'd6;

  typedef struct packed {
    logic [9:0]  trigger_entries;
    logic [5:0]  sb_entries;
    logic        initializing;
    logic        generation;
    logic [31:0] executed;
    logic [31:0] misses;
    logic [31:0] errors;
  } status_t;

  localparam status_t STATUS_DEFAULT = '{initializing: 1'b1, default: '0};

  logic [2:0]  byte_index;
  logic        addressed;
  logic        write_frame;
  logic [7:0]  register_number;
  logic [31:0] read_value;
  logic [31:0] selected_value;
  logic [23:0] write_data;
  logic [31:0] write_word;
  logic [7:0]  out_byte;
  logic [5:0]  hop;

  logic [1:0]  control;
  logic [31:0] scratch;

  logic [1:0]  config_data;
  logic        config_load;

  status_t     status_source;
  status_t     status_data;
  status_t     status_copy;
  logic        status_load;
  logic        core_reset_sync;
  logic        core_restarting;

  // Select a register for reading
  always_comb begin
    case (ring_in_data)
      REG_ID:       selected_value = ID_VALUE;
      REG_CONTROL:  selected_value = {30'd0, control};
      REG_SCRATCH:  selected_value = scratch;
      REG_STATUS:   selected_value = {6'd0, status_copy.generation,
                                      status_copy.initializing | core_restarting,
                                      2'd0, status_copy.sb_entries,
                                      6'd0, status_copy.trigger_entries};
      REG_EXECUTED: selected_value = status_copy.executed;
      REG_MISSES:   selected_value = status_copy.misses;
      REG_ERRORS:   selected_value = status_copy.errors;
      default:      selected_value = '0;
    endcase
  end

  // Rewrite the byte passing through
  assign hop        = ring_in_data[5:0];
  assign write_word = {ring_in_data, write_data};

  always_comb begin
    out_byte = ring_in_data;
    case (byte_index)
      3'd0: begin
        if (!ring_in_data[7]) begin
          if (hop == '0) begin
            out_byte = {1'b1, ring_in_data[6], 6'd0};
          end else begin
            out_byte = {ring_in_data[7:6], hop - 6'd1};
          end
        end
      end
      3'd2: if (addressed && !write_frame) out_byte = read_value[7:0];
      3'd3: if (addressed && !write_frame) out_byte = read_value[15:8];
      3'd4: if (addressed && !write_frame) out_byte = read_value[23:16];
      3'd5: if (addressed && !write_frame) out_byte = read_value[31:24];
      default: ;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= out_byte;
      end
    end
  end

  // Follow the frame
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_index  <= '0;
      addressed   <= 1'b0;
      write_frame <= 1'b0;
    end else if (ring_in_valid) begin
      byte_index <= (byte_index == 3'd5) ? 3'd0 : byte_index + 3'd1;
      if (byte_index == 3'd0) begin
        addressed   <= ~ring_in_data[7] & (hop == '0);
        write_frame <= ring_in_data[6];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      case (byte_index)
        3'd1: begin
          register_number <= ring_in_data;
          read_value      <= selected_value;
        end
        3'd2: write_data[7:0]   <= ring_in_data;
        3'd3: write_data[15:8]  <= ring_in_data;
        3'd4: write_data[23:16] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Write a register at the last byte
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control <= CONTROL_DEFAULT;
      scratch <= '0;
    end else if (ring_in_valid && byte_index == 3'd5 && addressed && write_frame) begin
      if (register_number == REG_CONTROL) begin
        control <= write_word[1:0];
      end
      if (register_number == REG_SCRATCH) begin
        scratch <= write_word;
      end
    end
  end

  // Send the configuration to the core
  tae_crossing #(.WIDTH(2)) u_config_crossing (
    .source_clk   (ring_clk),
    .source_clear (ring_rst),
    .source_rst   (ring_rst),
    .source_data  (control),
    .target_clk   (clk),
    .target_rst   (rst),
    .target_load  (config_load),
    .target_data  (config_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_release_enable    <= CONTROL_DEFAULT[0];
      cfg_completion_enable <= CONTROL_DEFAULT[1];
      cfg_loaded            <= 1'b0;
    end else if (config_load) begin
      cfg_release_enable    <= config_data[0];
      cfg_completion_enable <= config_data[1];
      cfg_loaded            <= 1'b1;
    end
  end

  // Send the status to the ring
  always_comb begin
    status_source.trigger_entries = trigger_entries_in_use;
    status_source.sb_entries      = sb_entries_in_use;
    status_source.initializing    = initializing;
    status_source.generation      = generation;
    status_source.executed        = executed_count;
    status_source.misses          = miss_count;
    status_source.errors          = error_count;
  end

  tae_crossing #(.WIDTH($bits(status_t))) u_status_crossing (
    .source_clk   (clk),
    .source_clear (por),
    .source_rst   (rst),
    .source_data  (status_source),
    .target_clk   (ring_clk),
    .target_rst   (ring_rst),
    .target_load  (status_load),
    .target_data  (status_data)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_copy <= STATUS_DEFAULT;
    end else if (status_load) begin
      status_copy <= status_data;
    end
  end

  // Stretch the core reset for the ring clock
  // A legal core reset lasts only four core_clk edges, less than a ring_clk
  // period, so the flag that crosses stays high for 16 edges more.
  logic [4:0] reset_stretch;
  logic       core_reset_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_stretch <= 5'd16;
    end else if (reset_stretch != '0) begin
      reset_stretch <= reset_stretch - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    core_reset_flag <= rst || reset_stretch != '0;
  end

  // Flag a core reset until a copy from the restarted core arrives
  // The status sender stops while the core is in reset, so the copy alone
  // would keep showing the core as running.
  tae_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_reset_flag),
    .q   (core_reset_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      core_restarting <= 1'b0;
    end else if (core_reset_sync) begin
      core_restarting <= 1'b1;
    end else if (status_load && status_data.initializing) begin
      core_restarting <= 1'b0;
    end
  end

endmodule
