// Unit testbench of the channel store.
// A run with +bad=unread or +bad=same_bank makes one illegal access on purpose and is expected to fail on the
// store's assertion. Every other run must end with BENCH PASS.

module chan_store_tb;

  localparam int BANKS = 8;
  localparam int WORDS = 128;
  localparam int READ_LATENCY = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         wr_en = 1'b0;
  logic [2:0]   wr_bank = '0;
  logic [6:0]   wr_addr = '0;
  logic [127:0] wr_data = '0;
  logic         rd_en = 1'b0;
  logic [2:0]   rd_bank = '0;
  logic [6:0]   rd_addr = '0;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic         rel_en = 1'b0;
  logic [2:0]   rel_bank = '0;

  chan_store dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .wr_bank   (wr_bank),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_bank   (rd_bank),
    .rd_addr   (rd_addr),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rel_en    (rel_en),
    .rel_bank  (rel_bank)
  );

  always #1 clk = ~clk;

  // Reference model, advanced at every rising edge from the inputs sampled there
  logic [127:0] memory [BANKS][WORDS];
  bit           known [BANKS][WORDS];
  bit   [7:0]   unread = '0;
  int           edge_count = 0;
  int           last_reset_edge = 0;
  int           reads_checked = 0;
  int           errors = 0;
  int           last_read_edge = -10;
  logic [2:0]   last_read_bank = '0;

  typedef struct {
    int           due;
    bit           check_data;
    logic [127:0] data;
  } read_result;

  read_result expected [$];

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      expected.delete();
      unread = '0;
      last_reset_edge = edge_count;
    end else begin
      if (wr_en && !test_mode) begin
        memory[wr_bank][wr_addr] = wr_data;
        known[wr_bank][wr_addr] = 1'b1;
      end
      if (rd_en) begin
        expected.push_back('{edge_count + READ_LATENCY, !test_mode && known[rd_bank][rd_addr], memory[rd_bank][rd_addr]});
        last_read_edge = edge_count;
        last_read_bank = rd_bank;
      end
      if (rel_en) begin
        unread[rel_bank] = 1'b0;
      end
      if (wr_en && wr_addr == 7'd127) begin
        unread[wr_bank] = 1'b1;
      end
    end
  end

  // Output checks, half a cycle after each rising edge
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
      if (rd_data !== '0) begin
        $error("edge %0d: rd_data not zero between reads", edge_count);
        errors++;
      end
    end
  end

  // Stimulus helpers, each call drives the inputs for one rising edge
  task automatic idle_inputs();
    wr_en = 1'b0;
    rd_en = 1'b0;
    rel_en = 1'b0;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    idle_inputs();
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // A write may not meet the read issued one edge earlier on its bank, nor land in a bank with unread data
  function automatic bit write_allowed(logic [2:0] bank);
    return !unread[bank] && !(last_read_edge == edge_count && last_read_bank == bank);
  endfunction

  task automatic drive_write(logic [2:0] bank, logic [6:0] addr, logic [127:0] data);
    wr_en = 1'b1;
    wr_bank = bank;
    wr_addr = addr;
    wr_data = data;
  endtask

  task automatic drive_read(logic [2:0] bank, logic [6:0] addr);
    rd_en = 1'b1;
    rd_bank = bank;
    rd_addr = addr;
  endtask

  task automatic drive_release(logic [2:0] bank);
    rel_en = 1'b1;
    rel_bank = bank;
  endtask

  task automatic wait_quiet();
    repeat (READ_LATENCY + 2) next_cycle();
  endtask

  // Fill one bank while reading another
  task automatic fill_bank(logic [2:0] bank, logic [2:0] read_bank);
    for (int word = 0; word < WORDS; word++) begin
      drive_write(bank, 7'(word), random_beat());
      if (bank != read_bank && $urandom_range(1) == 1) begin
        drive_read(read_bank, 7'($urandom_range(WORDS - 1)));
      end
      next_cycle();
    end
  endtask

  task automatic random_traffic(int cycles);
    for (int i = 0; i < cycles; i++) begin
      logic [2:0] bank;
      if ($urandom_range(3) != 0) begin
        drive_read(3'($urandom), 7'($urandom));
      end
      bank = 3'($urandom);
      if ($urandom_range(1) == 1 && write_allowed(bank)) begin
        drive_write(bank, 7'($urandom), random_beat());
      end
      if ($urandom_range(7) == 0) begin
        drive_release(3'($urandom));
      end
      next_cycle();
    end
  endtask

  // Back-to-back reads of every word of a bank
  task automatic read_bank(logic [2:0] bank);
    for (int word = 0; word < WORDS; word++) begin
      drive_read(bank, 7'(word));
      next_cycle();
    end
  endtask

  task automatic release_all();
    for (int bank = 0; bank < BANKS; bank++) begin
      drive_release(3'(bank));
      next_cycle();
    end
    wait_quiet();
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

    // Fill every bank, reading the previous one alongside
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_bank(3'(bank), 3'(bank + 7));
    end
    wait_quiet();

    // Illegal accesses, selected by plusarg; the run is expected to fail here
    if (bad == "unread") begin
      drive_write(3'd2, 7'd5, random_beat());
      next_cycle();
      wait_quiet();
      $display("BENCH FAIL: end of an illegal-access run");
      $finish;
    end
    if (bad == "same_bank") begin
      drive_release(3'd4);
      next_cycle();
      drive_read(3'd4, 7'd9);
      next_cycle();
      drive_write(3'd4, 7'd10, random_beat());
      next_cycle();
      wait_quiet();
      $display("BENCH FAIL: end of an illegal-access run");
      $finish;
    end

    // Read every bank back, then release them all
    for (int bank = 0; bank < BANKS; bank++) begin
      read_bank(3'(bank));
    end
    release_all();

    // Order on one bank: a read sees a write presented with it or earlier, and not one two cycles later
    drive_read(3'd3, 7'd20);
    next_cycle();
    next_cycle();
    drive_write(3'd3, 7'd20, random_beat());
    drive_read(3'd3, 7'd20);
    next_cycle();
    drive_read(3'd3, 7'd20);
    next_cycle();
    wait_quiet();

    // Random reads, writes and releases
    random_traffic(3000);
    release_all();

    // Test mode keeps the macros disabled: the write is lost and the word reads back unchanged
    test_mode = 1'b1;
    next_cycle();
    drive_write(3'd6, 7'd33, random_beat());
    next_cycle();
    drive_read(3'd6, 7'd33);
    next_cycle();
    wait_quiet();
    test_mode = 1'b0;
    next_cycle();
    drive_read(3'd6, 7'd33);
    next_cycle();
    wait_quiet();

    // Reset in the middle of reads and writes, then a read in the first cycle after it
    for (int length = 1; length <= 3; length++) begin
      fork
        random_traffic(40);
        begin
          repeat (17) @(negedge clk);
          rst_n = 1'b0;
          repeat (length) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      wait_quiet();
    end
    rst_n = 1'b0;
    drive_read(3'd1, 7'd1);
    next_cycle();
    rst_n = 1'b1;
    drive_read(3'd1, 7'd2);
    next_cycle();
    drive_write(3'd5, 7'd127, random_beat());
    next_cycle();
    wait_quiet();

    if (reads_checked < 3000) begin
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
