// Scan shift through every chain of the layout netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int TAIL_BITS = 256;
  localparam int MAX_LENGTH = 4096;

  logic              tester_clk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clock ports take the tester clock, and test_mode is high for the whole test.
  sunshiner_srs dut (
    .core_clk          (tester_clk),
    .core_rst_n        (1'b1),
    .ring_clk          (tester_clk),
    .ring_rst_n        (1'b1),
    .ch_valid          (1'b0),
    .ch_ready          (),
    .ch_data           (128'd0),
    .ch_noise          (16'd0),
    .ch_tag            (8'd0),
    .ch_first          (1'b0),
    .ch_last           (1'b0),
    .sch_req_valid     (1'b0),
    .sch_req_ready     (),
    .sch_req_op        (1'b0),
    .sch_req_tag       (8'd0),
    .sch_req_num_res   (2'd0),
    .sch_req_four_port (4'd0),
    .sch_req_max_rank  (2'd0),
    .sch_req_coherence (2'd0),
    .sch_req_subset    (2'd0),
    .sch_req_rank      (2'd0),
    .sch_rsp_valid     (),
    .sch_rsp_tag       (),
    .sch_rsp_status    (),
    .sch_rsp_sri       (),
    .sch_rsp_tpmi      (),
    .sch_rsp_rank      (),
    .sch_rsp_capacity  (),
    .ring_id           (6'd0),
    .ring_in_valid     (1'b0),
    .ring_in_data      (48'd0),
    .ring_out_valid    (),
    .ring_out_data     (),
    .test_mode         (1'b1),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always #5 tester_clk = ~tester_clk;

  // Chain lengths and inversions, one chain a line
  int length [CHAINS];
  bit inverting [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int file;
    int flag;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain file: give +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d %d", length[chain], flag);
      if (count != 2 || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "%s: no valid line for chain %0d", path, chain);
      end
      inverting[chain] = flag != 0;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    $fclose(file);
  endtask

  // Shift
  // scan_in changes on the falling edge, and scan_out is sampled there too, after the rising edge
  // that moved the chain. A bit entered at rising edge k leaves chain c after edge k + length - 1.
  logic [CHAINS-1:0] pattern [];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int gated_errors;

  task automatic check_edge(int edge_index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int entered = edge_index - length[chain] + 1;
      if (entered >= 0) begin
        compared[chain]++;
        if (scan_out[chain] !== (pattern[entered][chain] ^ inverting[chain])) begin
          if (mismatches[chain] < 4) begin
            $display("chain %0d: bit %0d left as %b, expected %b", chain, entered, scan_out[chain],
                     pattern[entered][chain] ^ inverting[chain]);
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    int edges;
    bit failed;

    read_chains();

    // scan_out stays low while scan_en is low
    gated_errors = 0;
    repeat (4) begin
      @(negedge tester_clk);
      if (scan_out !== '0) begin
        gated_errors++;
      end
    end

    edges = longest + TAIL_BITS;
    pattern = new[edges];
    for (int index = 0; index < edges; index++) begin
      pattern[index] = CHAINS'({$urandom(), $urandom()});
    end
    scan_en = 1'b1;
    for (int index = 0; index < edges; index++) begin
      @(negedge tester_clk);
      if (index > 0) begin
        check_edge(index - 1);
      end
      scan_in = pattern[index];
    end
    @(negedge tester_clk);
    check_edge(edges - 1);

    failed = gated_errors != 0;
    if (gated_errors != 0) begin
      $display("scan_out was not low with scan_en low in %0d cycles", gated_errors);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", chain, length[chain],
               inverting[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < TAIL_BITS) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
