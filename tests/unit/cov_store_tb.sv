// Unit testbench of the covariance store.
// A run with +bad=entry or +bad=word makes one out-of-range access on purpose and is expected to fail on the
// store's assertion. Every other run must end with BENCH PASS.

module cov_store_tb;

  localparam int ENTRIES = 320;
  localparam int WORDS = 107;
  localparam int BROADCAST_LATENCY = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         wr_valid = 1'b0;
  logic         wr_ready;
  logic [8:0]   wr_entry = '0;
  logic [63:0]  wr_data = '0;
  logic         rd_en = 1'b0;
  logic [6:0]   rd_addr = '0;
  logic         bc_valid;
  logic [191:0] bc_data;

  cov_store dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_entry  (wr_entry),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .bc_valid  (bc_valid),
    .bc_data   (bc_data)
  );

  always #1 clk = ~clk;

  // Reference model, advanced at every rising edge from the inputs sampled there
  logic [63:0]  entries [ENTRIES];
  bit           known [ENTRIES];
  int           edge_count = 0;
  int           last_reset_edge = 0;
  int           broadcasts_checked = 0;
  int           writes_taken = 0;
  int           writes_held = 0;
  int           errors = 0;
  logic [191:0] last_broadcast;

  typedef struct {
    int           due;
    bit           check_data;
    logic [191:0] data;
    logic [191:0] mask;
  } broadcast;

  broadcast expected [$];

  function automatic broadcast word_of(int word, int due);
    broadcast result;
    result.due = due;
    result.check_data = !test_mode;
    for (int way = 0; way < 3; way++) begin
      int entry = 3 * word + way;
      if (entry < ENTRIES && known[entry]) begin
        result.data[64 * way +: 64] = entries[entry];
        result.mask[64 * way +: 64] = '1;
      end else begin
        result.data[64 * way +: 64] = '0;
        result.mask[64 * way +: 64] = '0;
      end
    end
    return result;
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      expected.delete();
      last_reset_edge = edge_count;
      if (wr_ready !== 1'b0) begin
        $error("edge %0d: wr_ready high in reset", edge_count);
        errors++;
      end
    end else begin
      if (wr_ready !== !rd_en) begin
        $error("edge %0d: wr_ready %b with rd_en %b", edge_count, wr_ready, rd_en);
        errors++;
      end
      if (wr_valid && rd_en) begin
        writes_held++;
      end
      if (wr_valid && wr_ready) begin
        writes_taken++;
        if (!test_mode && wr_entry < ENTRIES) begin
          entries[wr_entry] = wr_data;
          known[wr_entry] = 1'b1;
        end
      end
      if (rd_en) begin
        expected.push_back(word_of(rd_addr, edge_count + BROADCAST_LATENCY));
      end
    end
  end

  // Output checks, half a cycle after each rising edge. The broadcast register holds its word between broadcasts.
  always @(negedge clk) begin
    if (expected.size() != 0 && expected[0].due == edge_count) begin
      if (bc_valid !== 1'b1) begin
        $error("edge %0d: bc_valid missing %0d cycles after the read", edge_count, BROADCAST_LATENCY);
        errors++;
      end else if (expected[0].check_data && (bc_data & expected[0].mask) !== expected[0].data) begin
        $error("edge %0d: bc_data %h, expected %h under mask %h", edge_count, bc_data, expected[0].data, expected[0].mask);
        errors++;
      end
      broadcasts_checked++;
      void'(expected.pop_front());
    end else if (edge_count > last_reset_edge) begin
      if (bc_valid !== 1'b0) begin
        $error("edge %0d: bc_valid without a read", edge_count);
        errors++;
      end
      if (bc_data !== last_broadcast) begin
        $error("edge %0d: bc_data changed between broadcasts", edge_count);
        errors++;
      end
    end
    last_broadcast = bc_data;
  end

  // Stimulus helpers. A write is offered until it is taken, while reads come and go around it.
  task automatic next_cycle();
    @(negedge clk);
    rd_en = 1'b0;
  endtask

  task automatic drive_read(int word);
    rd_en = 1'b1;
    rd_addr = 7'(word);
  endtask

  task automatic write_entry(int entry, int read_percent);
    wr_valid = 1'b1;
    wr_entry = 9'(entry);
    wr_data = {$urandom, $urandom};
    forever begin
      if ($urandom_range(99) < read_percent) begin
        drive_read($urandom_range(WORDS - 1));
      end
      if (!rd_en && rst_n) begin
        next_cycle();
        break;
      end
      next_cycle();
    end
    wr_valid = 1'b0;
  endtask

  task automatic wait_quiet();
    repeat (BROADCAST_LATENCY + 2) next_cycle();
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

    // Every entry once, with broadcast reads cutting in
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_entry(entry, 30);
    end
    wait_quiet();

    // Illegal accesses, selected by plusarg; the run is expected to fail here
    if (bad == "entry") begin
      write_entry(ENTRIES, 0);
      wait_quiet();
      $display("BENCH FAIL: end of an illegal-access run");
      $finish;
    end
    if (bad == "word") begin
      drive_read(WORDS);
      next_cycle();
      wait_quiet();
      $display("BENCH FAIL: end of an illegal-access run");
      $finish;
    end

    // Back-to-back broadcasts of every word
    for (int word = 0; word < WORDS; word++) begin
      drive_read(word);
      next_cycle();
    end
    wait_quiet();

    // A write held for many cycles by reads
    wr_valid = 1'b1;
    wr_entry = 9'd200;
    wr_data = {$urandom, $urandom};
    for (int word = 0; word < 20; word++) begin
      drive_read(word);
      next_cycle();
    end
    next_cycle();
    wr_valid = 1'b0;
    drive_read(200 / 3);
    next_cycle();
    wait_quiet();

    // Random writes under random reads
    for (int i = 0; i < 1500; i++) begin
      write_entry($urandom_range(ENTRIES - 1), 50);
    end
    wait_quiet();

    // Test mode keeps the macros disabled: the write is taken but lost
    test_mode = 1'b1;
    next_cycle();
    write_entry(100, 0);
    drive_read(100 / 3);
    next_cycle();
    wait_quiet();
    test_mode = 1'b0;
    next_cycle();
    drive_read(100 / 3);
    next_cycle();
    wait_quiet();

    // Reset in the middle of traffic
    for (int length = 1; length <= 3; length++) begin
      fork
        for (int i = 0; i < 20; i++) begin
          write_entry($urandom_range(ENTRIES - 1), 50);
        end
        begin
          repeat (13) @(negedge clk);
          rst_n = 1'b0;
          repeat (length) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      wait_quiet();
    end

    // A write in the first cycle after a reset, then a read in the first cycle after another
    rst_n = 1'b0;
    next_cycle();
    rst_n = 1'b1;
    write_entry(21, 0);
    rst_n = 1'b0;
    next_cycle();
    rst_n = 1'b1;
    drive_read(7);
    next_cycle();
    wait_quiet();

    if (broadcasts_checked < 1000 || writes_held < 300) begin
      $error("only %0d broadcasts checked and %0d writes held", broadcasts_checked, writes_held);
      errors++;
    end
    $display("%0d broadcasts checked, %0d writes taken, %0d held by reads", broadcasts_checked, writes_taken, writes_held);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
