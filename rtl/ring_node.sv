// Register ring node: forwards packets with one ring_clk cycle of latency and answers its own requests in place.
// CONFIG lives in ring_clk, and the core pulls a copy through a four-phase handshake after its own reset and
// whenever the ring marks CONFIG changed. The status registers are a snapshot that the ring refreshes through a
// second four-phase handshake. Only the request and acknowledge levels cross through synchronizers; the data words
// are held stable while they are offered and captured on the synchronized level.

module ring_node #(
  parameter int LANES = 6
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [5:0]  ring_id,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [3:0]  cfg_kp,
  output logic [3:0]  cfg_ki,
  output logic        cfg_align_en,
  input  logic [3:0]  status_flags,
  input  logic [15:0] ue_count,
  input  logic [23:0] error_count,
  input  logic [15:0] response_count,
  input  logic [63:0] align_phase,
  input  logic [63:0] align_slope
);

  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ_RESPONSE = 2'd2;
  localparam logic [1:0] CMD_WRITE_ACK = 2'd3;

  localparam logic [7:0] ADDR_CAPABILITY = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_UE_COUNT = 8'h03;
  localparam logic [7:0] ADDR_ERROR_COUNT = 8'h04;
  localparam logic [7:0] ADDR_RESPONSE_COUNT = 8'h05;
  localparam logic [7:0] ADDR_ALIGN_R1 = 8'h09;
  localparam logic [7:0] ADDR_ALIGN_R2 = 8'h0A;
  localparam logic [7:0] ADDR_ALIGN_R3 = 8'h0B;

  localparam logic [3:0] KP_DEFAULT = 4'd2;
  localparam logic [3:0] KI_DEFAULT = 4'd5;

  // Status word as the core offers it: flags [3:1], counters, then phase and slope of resources 1 to 3
  localparam int STATUS_BITS = 3 + 16 + 24 + 16 + 96;

  // Handshake levels and the words that cross with them
  logic        config_request;
  logic        config_request_sync;
  logic        config_ack;
  logic        config_ack_sync;
  logic        config_changed;
  logic        config_changed_sync;
  logic [8:0]  config_offer;
  logic        snapshot_request;
  logic        snapshot_request_sync;
  logic        snapshot_ack;
  logic        snapshot_ack_sync;
  logic [STATUS_BITS-1:0] status_offer;
  logic        core_running;

  // Ring clock domain

  sync_2ff u_config_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  sync_2ff u_snapshot_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // Packet decode
  logic [1:0]  in_command;
  logic [5:0]  in_node;
  logic [7:0]  in_address;
  logic [31:0] in_payload;
  logic        own_read;
  logic        own_write;
  logic        config_write;
  logic [31:0] read_value;

  assign {in_command, in_node, in_address, in_payload} = ring_in_data;
  assign own_read = ring_in_valid && in_node == ring_id && in_command == CMD_READ;
  assign own_write = ring_in_valid && in_node == ring_id && in_command == CMD_WRITE;
  assign config_write = own_write && in_address == ADDR_CONFIG;

  // Configuration
  logic [3:0]  config_kp;
  logic [3:0]  config_ki;
  logic        config_align_en;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_kp <= KP_DEFAULT;
      config_ki <= KI_DEFAULT;
      config_align_en <= 1'b1;
    end else if (config_write) begin
      config_kp <= in_payload[3:0];
      config_ki <= in_payload[7:4];
      config_align_en <= in_payload[8];
    end
  end

  // Configuration offer: taken on a rising request, held until the request falls
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_ack <= 1'b0;
      config_changed <= 1'b1;
    end else begin
      if (!config_ack && config_request_sync) begin
        config_ack <= 1'b1;
      end else if (config_ack && !config_request_sync) begin
        config_ack <= 1'b0;
      end
      if (config_write) begin
        config_changed <= 1'b1;
      end else if (!config_ack && config_request_sync) begin
        config_changed <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!config_ack && config_request_sync) begin
      config_offer <= {config_align_en, config_ki, config_kp};
    end
  end

  // Status snapshot: request, capture on a rising acknowledge, then wait for the acknowledge to fall
  logic [2:0]  snapshot_flags;
  logic [15:0] snapshot_ue_count;
  logic [23:0] snapshot_error_count;
  logic [15:0] snapshot_response_count;
  logic [95:0] snapshot_align;
  logic        snapshot_capture;

  assign snapshot_capture = snapshot_request && snapshot_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_request && !snapshot_ack_sync) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_capture) begin
      snapshot_request <= 1'b0;
    end
  end

  // While the core is in reset every snapshot bit reads 0, and a capture that completes then is ignored
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_running) begin
      snapshot_flags <= 3'd0;
      snapshot_ue_count <= 16'd0;
      snapshot_error_count <= 24'd0;
      snapshot_response_count <= 16'd0;
      snapshot_align <= 96'd0;
    end else if (snapshot_capture) begin
      {snapshot_flags, snapshot_ue_count, snapshot_error_count, snapshot_response_count, snapshot_align} <=
        status_offer;
    end
  end

  // Register read
  // The snapshot is cleared one cycle after the core is seen in reset, so a read in that cycle masks it.
  always_comb begin
    case (in_address)
      ADDR_CAPABILITY: read_value = {28'd0, 4'(LANES)};
      ADDR_CONFIG: read_value = {23'd0, config_align_en, config_ki, config_kp};
      ADDR_STATUS: read_value = {28'd0, snapshot_flags & {3{core_running}}, !core_running};
      ADDR_UE_COUNT: read_value = {16'd0, snapshot_ue_count & {16{core_running}}};
      ADDR_ERROR_COUNT: read_value = {8'd0, snapshot_error_count & {24{core_running}}};
      ADDR_RESPONSE_COUNT: read_value = {16'd0, snapshot_response_count & {16{core_running}}};
      ADDR_ALIGN_R1: read_value = snapshot_align[31:0] & {32{core_running}};
      ADDR_ALIGN_R2: read_value = snapshot_align[63:32] & {32{core_running}};
      ADDR_ALIGN_R3: read_value = snapshot_align[95:64] & {32{core_running}};
      default: read_value = 32'd0;
    endcase
  end

  // Packet pipeline
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (own_read) begin
      ring_out_data <= {CMD_READ_RESPONSE, in_node, in_address, read_value};
    end else if (own_write) begin
      ring_out_data <= {CMD_WRITE_ACK, in_node, in_address, in_payload};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // Core clock domain

  sync_2ff u_config_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  sync_2ff u_config_changed_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (config_changed),
    .q     (config_changed_sync)
  );

  sync_2ff u_snapshot_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  // Configuration pull: after core reset, and whenever the ring marks CONFIG changed
  logic        pull_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_request <= 1'b0;
      pull_pending <= 1'b1;
      cfg_kp <= KP_DEFAULT;
      cfg_ki <= KI_DEFAULT;
      cfg_align_en <= 1'b1;
    end else if (!config_request) begin
      if (!config_ack_sync && (pull_pending || config_changed_sync)) begin
        config_request <= 1'b1;
        pull_pending <= 1'b0;
      end
    end else if (config_ack_sync) begin
      config_request <= 1'b0;
      {cfg_align_en, cfg_ki, cfg_kp} <= config_offer;
    end
  end

  // Status offer: taken on a rising request, held until the request falls
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_ack <= 1'b0;
    end else if (!snapshot_ack && snapshot_request_sync) begin
      snapshot_ack <= 1'b1;
    end else if (snapshot_ack && !snapshot_request_sync) begin
      snapshot_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!snapshot_ack && snapshot_request_sync) begin
      status_offer <= {status_flags[3:1], ue_count, error_count, response_count,
                       align_slope[63:48], align_phase[63:48], align_slope[47:32], align_phase[47:32],
                       align_slope[31:16], align_phase[31:16]};
    end
  end

  // Checks: each word is held while the other side may capture it
  config_offer_held: assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1)
    config_ack && $past(config_ack) |-> $stable(config_offer));

  status_offer_held: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    snapshot_ack && $past(snapshot_ack) |-> $stable(status_offer));

endmodule
