// Four-state reset check: no control output is unknown once both resets have been held for their minimum length

`timescale 1ns / 1ps

module xprop_reset_tb;

  localparam real CORE_HALF = 0.476;
  localparam real RING_HALF = 2.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int CORE_CYCLES_AFTER = 400;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] ch_data;
  logic [15:0]  ch_noise;
  logic [7:0]   ch_tag;
  logic         ch_first;
  logic         ch_last;
  logic         sch_req_op;
  logic [7:0]   sch_req_tag;
  logic [1:0]   sch_req_num_res;
  logic [3:0]   sch_req_four_port;
  logic [1:0]   sch_req_max_rank;
  logic [1:0]   sch_req_coherence;
  logic [1:0]   sch_req_subset;
  logic [1:0]   sch_req_rank;
  logic [47:0]  ring_in_data;
  wire          ch_ready;
  wire          sch_req_ready;
  wire          sch_rsp_valid;
  wire          ring_out_valid;
  wire  [23:0]  scan_out;

  sunshiner_srs dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ch_valid          (1'b0),
    .ch_ready          (ch_ready),
    .ch_data           (ch_data),
    .ch_noise          (ch_noise),
    .ch_tag            (ch_tag),
    .ch_first          (ch_first),
    .ch_last           (ch_last),
    .sch_req_valid     (1'b0),
    .sch_req_ready     (sch_req_ready),
    .sch_req_op        (sch_req_op),
    .sch_req_tag       (sch_req_tag),
    .sch_req_num_res   (sch_req_num_res),
    .sch_req_four_port (sch_req_four_port),
    .sch_req_max_rank  (sch_req_max_rank),
    .sch_req_coherence (sch_req_coherence),
    .sch_req_subset    (sch_req_subset),
    .sch_req_rank      (sch_req_rank),
    .sch_rsp_valid     (sch_rsp_valid),
    .sch_rsp_tag       (),
    .sch_rsp_status    (),
    .sch_rsp_sri       (),
    .sch_rsp_tpmi      (),
    .sch_rsp_rank      (),
    .sch_rsp_capacity  (),
    .ring_id           (6'd5),
    .ring_in_valid     (1'b0),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (24'd0),
    .scan_out          (scan_out)
  );

  // The two clocks start apart and never share an edge
  initial begin
    #0.3;
    forever #CORE_HALF core_clk = ~core_clk;
  end
  initial begin
    #1.1;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // The fields behind an idle valid are zero, or unknown with +x_data
  initial begin
    if ($test$plusargs("x_data")) begin
      {ch_data, ch_noise, ch_tag, ch_first, ch_last} = 'x;
      {sch_req_op, sch_req_tag, sch_req_num_res, sch_req_four_port, sch_req_max_rank, sch_req_coherence,
       sch_req_subset, sch_req_rank} = 'x;
      ring_in_data = 'x;
    end else begin
      {ch_data, ch_noise, ch_tag, ch_first, ch_last} = '0;
      {sch_req_op, sch_req_tag, sch_req_num_res, sch_req_four_port, sch_req_max_rank, sch_req_coherence,
       sch_req_subset, sch_req_rank} = '0;
      ring_in_data = '0;
    end
  end

  // Checks
  logic checking = 1'b0;
  int unknown_count = 0;
  int reset_value_errors = 0;

  task automatic check_outputs(string clock);
    if ($isunknown({ch_ready, sch_req_ready, sch_rsp_valid, ring_out_valid, scan_out})) begin
      if (unknown_count < 10) begin
        $display("%t %s: unknown output: ch_ready %b sch_req_ready %b sch_rsp_valid %b ring_out_valid %b scan_out %h",
                 $realtime, clock, ch_ready, sch_req_ready, sch_rsp_valid, ring_out_valid, scan_out);
      end
      unknown_count++;
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      check_outputs("core_clk");
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      check_outputs("ring_clk");
    end
  end

  initial begin
    // Both resets from power-up, for their minimum length counted in ring_clk
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #0.2;
    checking = 1'b1;
    check_outputs("end of reset");
    if (ch_ready !== 1'b0 || sch_req_ready !== 1'b0 || sch_rsp_valid !== 1'b0 || ring_out_valid !== 1'b0
        || scan_out !== '0) begin
      $display("%t: outputs in reset: ch_ready %b sch_req_ready %b sch_rsp_valid %b ring_out_valid %b scan_out %h",
               $realtime, ch_ready, sch_req_ready, sch_rsp_valid, ring_out_valid, scan_out);
      reset_value_errors++;
    end
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (CORE_CYCLES_AFTER) @(posedge core_clk);
    #0.1;
    if (ch_ready !== 1'b1 || sch_req_ready !== 1'b1) begin
      $display("%t: the ports are not ready after reset: ch_ready %b sch_req_ready %b", $realtime, ch_ready,
               sch_req_ready);
      reset_value_errors++;
    end
    if (unknown_count != 0 || reset_value_errors != 0) begin
      $display("XPROP FAIL: %0d checks with unknown outputs, %0d wrong values", unknown_count, reset_value_errors);
      $fatal(1, "control outputs unknown or wrong after reset");
    end
    $display("XPROP PASS: control outputs known from the end of the minimum reset on, %0d core cycles after release",
             CORE_CYCLES_AFTER);
    $finish;
  end

endmodule
