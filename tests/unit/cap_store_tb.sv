// Unit testbench of the capacity store.
// A run with +bad=address makes one out-of-range access on purpose and is expected to fail on the store's
// assertion. Every other run must end with BENCH PASS.

module cap_store_tb;

  localparam int WORDS = 248;
  localparam int READ_LATENCY = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        req = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [31:0] wdata = '0;
  logic        rd_valid;
  logic [31:0] rd_data;

  cap_store dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (req),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data)
  );

  always #1 clk = ~clk;

  // Reference model, advanced at every rising edge from the inputs sampled there
  logic [31:0] memory [256];
  bit          known [256];
  int          edge_count = 0;
  int          last_reset_edge = 0;
  int          reads_checked = 0;
  int          errors = 0;
  logic [31:0] last_read;

  typedef struct {
    int          due;
    bit          check_data;
    logic [31:0] data;
  } read_result;

  read_result expected [$];

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      expected.delete();
      last_reset_edge = edge_count;
    end else if (req && we) begin
      if (!test_mode) begin
        memory[addr] = wdata;
        known[addr] = 1'b1;
      end
    end else if (req) begin
      expected.push_back('{edge_count + READ_LATENCY, !test_mode && known[addr], memory[addr]});
    end
  end

  // Output checks, half a cycle after each rising edge. rd_data holds its word between reads.
  always @(negedge clk) begin
    if (expected.size() != 0 && expected[0].due == edge_count) begin
      if (rd_valid !== 1'b1) begin
        $error("edge %0d: rd_valid missing %0d cycles after the read", edge_count, READ_LATENCY);
        errors++;
      end else if (expected[0].check_data && rd_data !== expected[0].data) begin
        $error("edge %0d: rd_data %h, expected %h", edge_count, rd_data, expected[0].data);
        errors++;
      end
      reads_checked++;
      void'(expected.pop_front());
    end else if (edge_count > last_reset_edge) begin
      if (rd_valid !== 1'b0) begin
        $error("edge %0d: rd_valid without a read", edge_count);
        errors++;
      end
      if (rd_data !== last_read) begin
        $error("edge %0d: rd_data changed between reads", edge_count);
        errors++;
      end
    end
    last_read = rd_data;
  end

  // Stimulus helpers, each call drives the inputs for one rising edge
  task automatic next_cycle();
    @(negedge clk);
    req = 1'b0;
  endtask

  task automatic drive_write(int word, logic [31:0] data);
    req = 1'b1;
    we = 1'b1;
    addr = 8'(word);
    wdata = data;
  endtask

  task automatic drive_read(int word);
    req = 1'b1;
    we = 1'b0;
    addr = 8'(word);
  endtask

  task automatic random_traffic(int cycles);
    for (int i = 0; i < cycles; i++) begin
      case ($urandom_range(3))
        0: drive_write($urandom_range(WORDS - 1), $urandom);
        1, 2: drive_read($urandom_range(WORDS - 1));
        default: ;
      endcase
      next_cycle();
    end
  endtask

  task automatic wait_quiet();
    repeat (READ_LATENCY + 2) next_cycle();
  endtask

  // Watchdog
  initial begin
    #2_000_000;
    $error("watchdog expired");
    $finish;
  end

  string bad;

  initial begin
    if (!$value$plusargs("bad=%s", bad)) begin
      bad = "";
    end

    // Reset
    repeat (4) next_cycle();
    rst_n = 1'b1;
    next_cycle();

    // Every word once, then back-to-back reads of all of them
    for (int word = 0; word < WORDS; word++) begin
      drive_write(word, $urandom);
      next_cycle();
    end
    for (int word = WORDS - 1; word >= 0; word--) begin
      drive_read(word);
      next_cycle();
    end
    wait_quiet();

    // Illegal access, selected by plusarg; the run is expected to fail here
    if (bad == "address") begin
      drive_read(WORDS);
      next_cycle();
      wait_quiet();
      $display("BENCH FAIL: end of an illegal-access run");
      $finish;
    end

    // Order on one word: read, write, read on consecutive cycles
    drive_read(17);
    next_cycle();
    drive_write(17, $urandom);
    next_cycle();
    drive_read(17);
    next_cycle();
    wait_quiet();

    // Random reads and writes
    random_traffic(3000);
    wait_quiet();

    // Test mode keeps the macro disabled: the write is lost
    test_mode = 1'b1;
    next_cycle();
    drive_write(40, $urandom);
    next_cycle();
    drive_read(40);
    next_cycle();
    wait_quiet();
    test_mode = 1'b0;
    next_cycle();
    drive_read(40);
    next_cycle();
    wait_quiet();

    // Reset in the middle of traffic, then a read in the first cycle after it
    for (int length = 1; length <= 3; length++) begin
      fork
        random_traffic(30);
        begin
          repeat (11) @(negedge clk);
          rst_n = 1'b0;
          repeat (length) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      wait_quiet();
    end
    rst_n = 1'b0;
    next_cycle();
    rst_n = 1'b1;
    drive_read(3);
    next_cycle();
    wait_quiet();

    if (reads_checked < 1500) begin
      $error("only %0d reads checked", reads_checked);
      errors++;
    end
    $display("%0d reads checked", reads_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
