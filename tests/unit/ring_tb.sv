// Unit testbench of the ring node with asynchronous ring and core clocks.
// Every ring cycle carries a packet, and each output packet is checked against the input one cycle earlier.
// The core side drives status words and watches the configuration copy. Resets of either domain, at the
// minimum length of 8 ring_clk cycles, are swept across the configuration pull and the status snapshot.
// Runs: +test=registers, config, status, resets. With +bad=capability the reference expects a wrong lane count
// on purpose, and the run is expected to fail on that read.

`timescale 1ns / 1ps

module ring_tb;

  parameter int LANES = 6;

  localparam int RESET_RING_CYCLES = 8;
  localparam logic [5:0] NODE = 6'd13;

  // Clocks: ring_clk about 4 ns with an odd phase, core_clk from the period plusarg
  real  core_period = 0.952;
  real  ring_period = 4.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    #(1.37);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // Resets through the synchronizers, as the top has them
  logic ring_reset_in_n = 1'b0;
  logic core_reset_in_n = 1'b0;
  logic ring_rst_n;
  logic core_rst_n;
  logic ring_rst_early_n;
  logic core_rst_early_n;

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_in_n    (ring_reset_in_n),
    .test_mode   (1'b0),
    .rst_early_n (ring_rst_early_n),
    .rst_n       (ring_rst_n)
  );

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_in_n    (core_reset_in_n),
    .test_mode   (1'b0),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_n)
  );

  // Node
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic        cfg_align_en;
  logic [3:0]  status_flags = '0;
  logic [15:0] ue_count = '0;
  logic [23:0] error_count = '0;
  logic [15:0] response_count = '0;
  logic [63:0] align_phase = '0;
  logic [63:0] align_slope = '0;

  ring_node #(.LANES(LANES)) u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_id        (NODE),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_align_en   (cfg_align_en),
    .status_flags   (status_flags),
    .ue_count       (ue_count),
    .error_count    (error_count),
    .response_count (response_count),
    .align_phase    (align_phase),
    .align_slope    (align_slope)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $error("%0t: %s", $time, text);
  endfunction

  // Reference of the ring side
  localparam logic [8:0] CONFIG_DEFAULT = {1'b1, 4'd5, 4'd2};

  logic [8:0]  ref_config = CONFIG_DEFAULT;
  bit          config_seen [logic [8:0]];
  bit          status_stable = 0;
  bit          core_held = 0;

  function automatic logic [31:0] status_word(logic [7:0] address);
    case (address)
      8'h02: return {28'd0, status_flags[3:1], 1'b0};
      8'h03: return {16'd0, ue_count};
      8'h04: return {8'd0, error_count};
      8'h05: return {16'd0, response_count};
      8'h09: return {align_slope[31:16], align_phase[31:16]};
      8'h0A: return {align_slope[47:32], align_phase[47:32]};
      8'h0B: return {align_slope[63:48], align_phase[63:48]};
      default: return 32'd0;
    endcase
  endfunction

  // Ring driver and checker. A packet driven in one cycle is registered at the next edge and checked at the one
  // after, against what the node had to do with it, given the ring reset at the edge that took it.
  typedef struct {
    bit          valid;
    logic [47:0] data;
    bit          in_reset;
    bit          check_value;
    logic [31:0] value;
  } sent_t;

  sent_t  taken;
  sent_t  driven;
  int     packets = 0;
  int     reads_checked = 0;
  bit     traffic = 1;
  bit     traffic_config = 1;
  bit     checking = 0;
  bit     bad_capability = 0;
  logic [47:0] send_queue [$];

  function automatic logic [47:0] packet(logic [1:0] command, logic [5:0] node, logic [7:0] address,
                                         logic [31:0] data);
    return {command, node, address, data};
  endfunction

  function automatic logic [47:0] random_packet();
    logic [1:0] command;
    logic [5:0] node;
    logic [7:0] address;
    command = 2'($urandom);
    node = ($urandom_range(2) == 0) ? 6'($urandom) : NODE;
    address = ($urandom_range(3) == 0) ? 8'($urandom) : 8'($urandom_range(12));
    if (command == 2'd1 && node == NODE && address == 8'h01 && (!traffic_config || $urandom_range(1) == 0)) begin
      command = 2'd0;
    end
    return packet(command, node, address, $urandom);
  endfunction

  always @(posedge ring_clk) begin
    // Check what the node registered at the last edge
    if (!checking) begin
      checking = ring_rst_n === 1'b1;
    end else if (taken.valid && !taken.in_reset) begin
      logic [1:0] command;
      logic [5:0] node;
      logic [7:0] address;
      logic [31:0] payload;
      logic [47:0] expected;
      {command, node, address, payload} = taken.data;
      expected = taken.data;
      if (node == NODE && command == 2'd0) begin
        expected = packet(2'd2, node, address, taken.value);
      end else if (node == NODE && command == 2'd1) begin
        expected = packet(2'd3, node, address, payload);
      end
      if (ring_out_valid !== 1'b1) begin
        fail("packet dropped outside ring reset");
      end else if (node == NODE && command == 2'd0 && !taken.check_value) begin
        if (ring_out_data[47:32] !== expected[47:32]) begin
          fail($sformatf("read response header %h, expected %h", ring_out_data[47:32], expected[47:32]));
        end
      end else if (ring_out_data !== expected) begin
        fail($sformatf("packet out %012h, expected %012h (in %012h)", ring_out_data, expected, taken.data));
      end else if (node == NODE && command == 2'd0) begin
        reads_checked++;
      end
    end else if (ring_out_valid !== 1'b0 && (taken.in_reset || !taken.valid)) begin
      fail("ring_out_valid high for no packet, or during ring reset");
    end

    // What the node takes at this edge
    taken = driven;
    taken.in_reset = !ring_rst_n;
    if (driven.valid) begin
      logic [1:0] command;
      logic [5:0] node;
      logic [7:0] address;
      logic [31:0] payload;
      {command, node, address, payload} = driven.data;
      taken.check_value = 1;
      case (address)
        8'h00: taken.value = 32'(LANES) ^ 32'(bad_capability);
        8'h01: taken.value = {23'd0, ref_config};
        8'h02: begin
          if (core_held) begin
            taken.value = 32'd1;
          end else begin
            taken.value = status_word(address);
            taken.check_value = status_stable;
          end
        end
        8'h03, 8'h04, 8'h05, 8'h09, 8'h0A, 8'h0B: begin
          if (core_held) begin
            taken.value = 32'd0;
          end else begin
            taken.value = status_word(address);
            taken.check_value = status_stable;
          end
        end
        default: taken.value = 32'd0;
      endcase
      if (!ring_rst_n) begin
        ref_config = CONFIG_DEFAULT;
      end else if (node == NODE && command == 2'd1 && address == 8'h01) begin
        ref_config = payload[8:0];
        config_seen[ref_config] = 1;
      end
    end else if (!ring_rst_n) begin
      ref_config = CONFIG_DEFAULT;
    end

    // Next packet
    driven.valid = 0;
    driven.data = '0;
    if (send_queue.size() > 0) begin
      driven.valid = 1;
      driven.data = send_queue.pop_front();
    end else if (traffic && $urandom_range(3) != 0) begin
      driven.valid = 1;
      driven.data = random_packet();
    end
    ring_in_valid <= driven.valid;
    ring_in_data <= driven.valid ? driven.data : 48'($urandom);
    if (driven.valid) begin
      packets++;
    end
  end

  // The core's configuration copy only ever holds a value that CONFIG held
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && !config_seen.exists({cfg_align_en, cfg_ki, cfg_kp})) begin
      fail($sformatf("configuration copy %03h was never written", {cfg_align_en, cfg_ki, cfg_kp}));
    end
  end

  task automatic ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  task automatic write_config(logic [8:0] value);
    send_queue.push_back(packet(2'd1, NODE, 8'h01, {$urandom, value}));
  endtask

  task automatic read_all();
    for (int address = 0; address < 14; address++) begin
      send_queue.push_back(packet(2'd0, NODE, 8'(address), $urandom));
    end
  endtask

  // After a quiet spell the copy equals CONFIG and every status read is exact
  task automatic settle_and_check(string where);
    traffic_config = 0;
    while (send_queue.size() > 0) begin
      @(posedge ring_clk);
    end
    ring_cycles(60);
    if ({cfg_align_en, cfg_ki, cfg_kp} !== ref_config) begin
      fail($sformatf("%s: configuration copy %03h, CONFIG %03h", where, {cfg_align_en, cfg_ki, cfg_kp},
                     ref_config));
    end
    status_stable = 1;
    read_all();
    ring_cycles(20);
    traffic_config = 1;
  endtask

  task automatic new_status();
    status_stable = 0;
    @(posedge core_clk);
    status_flags <= 4'($urandom);
    ue_count <= 16'($urandom);
    error_count <= 24'($urandom);
    response_count <= 16'($urandom);
    align_phase <= {$urandom, $urandom};
    align_slope <= {$urandom, $urandom};
  endtask

  task automatic core_reset(int ring_length);
    status_stable = 0;
    @(posedge core_clk);
    core_reset_in_n <= 1'b0;
    ring_cycles(ring_length);
    @(posedge core_clk);
    core_reset_in_n <= 1'b1;
  endtask

  task automatic ring_reset(int ring_length);
    @(posedge ring_clk);
    ring_reset_in_n <= 1'b0;
    ring_cycles(ring_length);
    ring_reset_in_n <= 1'b1;
  endtask

  // While the core is in reset STATUS reads CORE_IN_RESET and the rest 0
  task automatic check_core_reset_view();
    status_stable = 0;
    core_reset_in_n <= 1'b0;
    ring_cycles(8);
    core_held = 1;
    status_stable = 1;
    read_all();
    ring_cycles(20);
    core_held = 0;
    status_stable = 0;
    core_reset_in_n <= 1'b1;
  endtask

  // Tests

  task automatic test_registers();
    settle_and_check("after reset");
    for (int n = 0; n < 20; n++) begin
      write_config(9'($urandom));
      read_all();
      ring_cycles($urandom_range(30));
    end
    send_queue.push_back(packet(2'd2, NODE, 8'h01, 32'h1234));
    send_queue.push_back(packet(2'd3, NODE, 8'h00, 32'h5678));
    send_queue.push_back(packet(2'd1, NODE, 8'h00, 32'h9));
    send_queue.push_back(packet(2'd1, NODE, 8'h02, 32'h9));
    send_queue.push_back(packet(2'd1, NODE, 8'h40, 32'h9));
    send_queue.push_back(packet(2'd0, NODE, 8'hFF, 32'h9));
    send_queue.push_back(packet(2'd1, NODE ^ 6'd1, 8'h01, 32'h0));
    read_all();
    settle_and_check("after register traffic");
  endtask

  task automatic test_config();
    for (int n = 0; n < 30; n++) begin
      write_config(9'($urandom));
      ring_cycles($urandom_range(40));
      if ($urandom_range(3) == 0) begin
        write_config(9'($urandom));
      end
    end
    settle_and_check("after configuration writes");
  endtask

  task automatic test_status();
    for (int n = 0; n < 8; n++) begin
      new_status();
      settle_and_check("after a status change");
    end
    check_core_reset_view();
    settle_and_check("after the core reset");
  endtask

  // Each reset alone and both, at the minimum length, started at every ring cycle of a configuration pull
  task automatic test_resets();
    logic [8:0] value;
    for (int offset = 0; offset < 24; offset++) begin
      for (int which = 0; which < 3; which++) begin
        value = 9'($urandom);
        write_config(value);
        ring_cycles(offset);
        new_status();
        case (which)
          0: core_reset(RESET_RING_CYCLES);
          1: ring_reset(RESET_RING_CYCLES);
          default: begin
            fork
              core_reset(RESET_RING_CYCLES);
              ring_reset(RESET_RING_CYCLES);
            join
          end
        endcase
        settle_and_check($sformatf("reset %0d at offset %0d", which, offset));
      end
    end
    for (int n = 0; n < 20; n++) begin
      status_stable = 0;
      core_reset_in_n <= 1'b0;
      #($urandom_range(100, 0) * 0.173);
      ring_reset(RESET_RING_CYCLES + $urandom_range(3));
      core_reset_in_n <= 1'b1;
      settle_and_check("overlapping resets");
    end
  endtask

  // Watchdog
  initial begin
    #(2000000.0);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "registers";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    config_seen[CONFIG_DEFAULT] = 1;
    bad_capability = $test$plusargs("bad=capability");
    taken = '{default: 0};
    driven = '{default: 0};
    ring_reset_in_n <= 1'b0;
    core_reset_in_n <= 1'b0;
    ring_cycles(RESET_RING_CYCLES);
    ring_reset_in_n <= 1'b1;
    core_reset_in_n <= 1'b1;
    ring_cycles(4);
    case (test)
      "registers": test_registers();
      "config": test_config();
      "status": test_status();
      "resets": test_resets();
      default: fail({"unknown test ", test});
    endcase
    $display("%s: %0d packets, %0d read values checked", test, packets, reads_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
