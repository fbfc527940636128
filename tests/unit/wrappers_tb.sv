// Unit testbench of the SRAM, synchronizer, reset synchronizer and clock gate wrappers.
// The clock gate uses the standard-cell library's own model, listed ahead of this file, whose timescale it takes.

module wrappers_tb;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // Two-flop synchronizer, four bits wide
  logic       sync_rst_n = 1'b0;
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;

  sync_2ff #(
    .WIDTH (4)
  ) u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  // Reset synchronizer
  logic rst_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_early_n;
  logic rst_n;

  reset_sync u_reset (
    .clk         (clk),
    .rst_in_n    (rst_in_n),
    .test_mode   (test_mode),
    .rst_early_n (rst_early_n),
    .rst_n       (rst_n)
  );

  // Clock gate
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // SRAMs
  logic        small_ce = 1'b0;
  logic        small_we = 1'b0;
  logic [6:0]  small_addr = '0;
  logic [63:0] small_wdata = '0;
  logic [63:0] small_rdata;
  logic        large_ce = 1'b0;
  logic        large_we = 1'b0;
  logic [7:0]  large_addr = '0;
  logic [31:0] large_wdata = '0;
  logic [31:0] large_rdata;

  sram_128x64 u_sram_128x64 (
    .clk   (clk),
    .ce    (small_ce),
    .we    (small_we),
    .addr  (small_addr),
    .wdata (small_wdata),
    .rdata (small_rdata)
  );

  sram_256x32 u_sram_256x32 (
    .clk   (clk),
    .ce    (large_ce),
    .we    (large_we),
    .addr  (large_addr),
    .wdata (large_wdata),
    .rdata (large_rdata)
  );

  int errors = 0;
  int edge_count = 0;

  // SRAM reference: a write replaces the word, a read registers it, and the output holds on every other cycle
  logic [63:0] small_memory [128];
  logic [63:0] small_expected;
  logic [31:0] large_memory [256];
  logic [31:0] large_expected;
  int          sram_reads = 0;

  always @(posedge clk) begin
    if (small_ce && small_we) begin
      small_memory[small_addr] = small_wdata;
    end else if (small_ce) begin
      small_expected = small_memory[small_addr];
      sram_reads++;
    end
    if (large_ce && large_we) begin
      large_memory[large_addr] = large_wdata;
    end else if (large_ce) begin
      large_expected = large_memory[large_addr];
      sram_reads++;
    end
  end

  always @(negedge clk) begin
    if (sram_reads != 0 && (small_rdata !== small_expected || large_rdata !== large_expected)) begin
      $error("edge %0d: SRAM outputs %h %h, expected %h %h", edge_count, small_rdata, large_rdata, small_expected, large_expected);
      errors++;
    end
  end

  // Input history, sampled at every rising edge
  logic [3:0] d_history [3];
  bit         sync_rst_history [3];
  bit         reset_history [3];

  always @(posedge clk) begin
    edge_count++;
    for (int i = 2; i > 0; i--) begin
      d_history[i] = d_history[i - 1];
      sync_rst_history[i] = sync_rst_history[i - 1];
      reset_history[i] = reset_history[i - 1];
    end
    d_history[0] = sync_d;
    sync_rst_history[0] = sync_rst_n;
    reset_history[0] = rst_in_n;
  end

  // Synchronizer outputs, half a cycle after each rising edge
  always @(negedge clk) begin
    if (edge_count > 3) begin
      logic [3:0] expected_q;
      expected_q = (sync_rst_history[0] && sync_rst_history[1]) ? d_history[1] : '0;
      if (sync_q !== expected_q) begin
        $error("edge %0d: sync_2ff q %b, expected %b", edge_count, sync_q, expected_q);
        errors++;
      end
      if (!test_mode && (rst_early_n !== reset_history[1] || rst_n !== reset_history[2])) begin
        $error("edge %0d: reset_sync gives %b %b after raw reset %b %b %b", edge_count, rst_early_n, rst_n, reset_history[0], reset_history[1], reset_history[2]);
        errors++;
      end
    end
  end

  // Clock gate: the enable seen while the clock is low decides the next pulse, and the gated clock is low with it
  int   gated_pulses = 0;
  int   expected_pulses = 0;
  logic enable_at_edge;

  always @(posedge gated_clk) begin
    gated_pulses++;
  end

  always @(posedge clk) begin
    enable_at_edge = enable || test_enable;
    if (enable_at_edge) begin
      expected_pulses++;
    end
    #0.2;
    if (gated_clk !== enable_at_edge) begin
      $error("edge %0d: gated clock %b with enable %b", edge_count, gated_clk, enable_at_edge);
      errors++;
    end
    #0.6;
    if (gated_clk !== enable_at_edge) begin
      $error("edge %0d: gated clock changed while the clock was high", edge_count);
      errors++;
    end
  end

  always @(negedge clk) begin
    #0.2;
    if (gated_clk !== 1'b0) begin
      $error("gated clock high while the clock is low");
      errors++;
    end
  end

  // Watchdog
  initial begin
    #100_000;
    $error("watchdog expired");
    $finish;
  end

  initial begin
    // SRAMs: every word written, then random reads, writes and idle cycles on a few words
    for (int word = 0; word < 256; word++) begin
      @(negedge clk);
      small_ce = 1'b1;
      small_we = 1'b1;
      small_addr = 7'(word);
      small_wdata = {$urandom, $urandom};
      large_ce = 1'b1;
      large_we = 1'b1;
      large_addr = 8'(word);
      large_wdata = $urandom;
    end
    for (int i = 0; i < 2000; i++) begin
      @(negedge clk);
      small_ce = $urandom_range(3) != 0;
      small_we = 1'($urandom);
      small_addr = 7'($urandom_range(7));
      small_wdata = {$urandom, $urandom};
      large_ce = $urandom_range(3) != 0;
      large_we = 1'($urandom);
      large_addr = 8'($urandom_range(7));
      large_wdata = $urandom;
    end
    @(negedge clk);
    small_ce = 1'b0;
    large_ce = 1'b0;
    if (sram_reads < 1000) begin
      $error("only %0d SRAM reads", sram_reads);
      errors++;
    end

    // Synchronizer: random data and resets
    repeat (3) @(negedge clk);
    for (int i = 0; i < 400; i++) begin
      sync_d = 4'($urandom);
      sync_rst_n = $urandom_range(9) != 0;
      @(negedge clk);
    end

    // Reset synchronizer: raw reset changes at random points of the cycle, away from the rising edge
    for (int i = 0; i < 200; i++) begin
      #0.4;
      rst_in_n = $urandom_range(3) != 0;
      @(negedge clk);
    end

    // Reset synchronizer bypass in test mode
    test_mode = 1'b1;
    for (int i = 0; i < 20; i++) begin
      #0.3;
      rst_in_n = 1'($urandom);
      #0.1;
      if (rst_early_n !== rst_in_n || rst_n !== rst_in_n) begin
        $error("test mode: reset outputs %b %b with raw reset %b", rst_early_n, rst_n, rst_in_n);
        errors++;
      end
      @(negedge clk);
    end
    test_mode = 1'b0;
    rst_in_n = 1'b1;

    // Clock gate: enable changed in the low phase, then in the high phase, then the test enable alone
    for (int i = 0; i < 100; i++) begin
      @(negedge clk);
      enable = 1'($urandom);
    end
    for (int i = 0; i < 100; i++) begin
      @(posedge clk);
      #0.4;
      enable = 1'($urandom);
    end
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b1;
    repeat (10) @(negedge clk);
    test_enable = 1'b0;
    repeat (10) @(negedge clk);

    if (gated_pulses != expected_pulses || expected_pulses < 50) begin
      $error("%0d gated clock pulses, expected %0d", gated_pulses, expected_pulses);
      errors++;
    end
    $display("%0d gated clock pulses", gated_pulses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
