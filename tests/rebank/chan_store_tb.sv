// Channel store testbench, release 3.0 banking

module chan_store_tb;

  localparam int BANKS = 4;
  localparam int WORDS = 256;
  localparam int HALVES = 2 * BANKS;
  localparam int PORTS = 4;
  localparam int GROUPS = 8;
  localparam int RECEIVE_PORTS = 32;
  localparam int READ_LATENCY = 3;

  typedef enum {ADDRESS, WALKING_ONES, WALKING_ZEROS, RANDOM} pattern_kind;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         wr_en = 1'b0;
  logic [1:0]   wr_bank = '0;
  logic [7:0]   wr_addr = '0;
  logic [127:0] wr_data = '0;
  logic         rd_en = 1'b0;
  logic [1:0]   rd_bank = '0;
  logic [7:0]   rd_addr = '0;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic         rel_en = 1'b0;
  logic [2:0]   rel_half = '0;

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
    .rel_half  (rel_half)
  );

  always #1 clk = ~clk;

  // Reference model
  typedef struct {
    int           due;
    int           bank;
    int           word;
    bit           check_data;
    logic [127:0] data;
  } read_record;

  logic [127:0]    memory [BANKS][WORDS];
  bit              known [BANKS][WORDS];
  bit              verified [BANKS][WORDS];
  bit [HALVES-1:0] unread = '0;
  read_record      in_flight [$];
  int              edges = 0;
  int              last_read_bank = -1;
  int              errors = 0;
  int              reads_checked = 0;
  int              reads_unchecked = 0;
  int              pass_pairs = 0;
  string           bad;

  // A read presented with a write to its word sees the new data, so the write is applied first
  always @(posedge clk) begin
    edges++;
    last_read_bank = -1;
    if (rst_n !== 1'b1) begin
      in_flight.delete();
      unread = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int word = 0; word < WORDS; word++) begin
          known[bank][word] = 1'b0;
        end
      end
    end else begin
      if (wr_en && !test_mode) begin
        memory[wr_bank][wr_addr] = wr_data;
        known[wr_bank][wr_addr] = 1'b1;
      end

      if (rd_en) begin
        in_flight.push_back('{edges + READ_LATENCY, int'(rd_bank), int'(rd_addr),
                              !test_mode && known[rd_bank][rd_addr], memory[rd_bank][rd_addr]});
        last_read_bank = int'(rd_bank);
      end

      if (rel_en) begin
        unread[rel_half] = 1'b0;
      end
      if (wr_en && wr_addr[6:0] == 7'h7f) begin
        unread[{wr_bank, wr_addr[7]}] = 1'b1;
      end
    end
  end

  // Output check
  always @(negedge clk) begin
    bit due;
    if (edges > 0) begin
      due = in_flight.size() != 0 && in_flight[0].due == edges;
      if (rd_valid !== due) begin
        $error("edge %0d: rd_valid %b, expected %b", edges, rd_valid, due);
        errors++;
      end
      if (due) begin
        if (!in_flight[0].check_data) begin
          reads_unchecked++;
        end else if (rd_data !== in_flight[0].data) begin
          $error("edge %0d: bank %0d word %0d read %h, expected %h", edges, in_flight[0].bank,
                 in_flight[0].word, rd_data, in_flight[0].data);
          errors++;
        end else begin
          verified[in_flight[0].bank][in_flight[0].word] = 1'b1;
          reads_checked++;
        end
        void'(in_flight.pop_front());
      end
    end
  end

  // Macro map, read from the macro models
  event map_check;
  int   map_words_checked = 0;

  for (genvar macro = 0; macro < BANKS * PORTS; macro++) begin : g_map
    localparam int BANK = macro / PORTS;
    localparam int PORT = macro % PORTS;

    always @(map_check) begin
      for (int word = 0; word < WORDS; word++) begin
        automatic logic [31:0] held = dut.g_macro[macro].u_sram.u_macro.mem[word];
        automatic logic [31:0] expected = memory[BANK][word][32 * PORT +: 32];
        if (known[BANK][word]) begin
          if (held !== expected) begin
            $error("macro %0d word %0d holds %h, expected %h", macro, word, held, expected);
            errors++;
          end
          map_words_checked++;
        end
      end
    end
  end

  // Data patterns
  function automatic logic [127:0] beat_of(pattern_kind kind, int bank, int word);
    logic [127:0] beat;
    for (int port = 0; port < PORTS; port++) begin
      int macro = PORTS * bank + port;
      logic [31:0] column;
      case (kind)
        ADDRESS: column = {8'(word), 4'(macro), 8'(~word), 4'(~macro), 8'(word ^ (37 * macro))};
        WALKING_ONES: column = 32'd1 << ((word + 9 * macro) % 32);
        WALKING_ZEROS: column = ~(32'd1 << ((word + 9 * macro) % 32));
        default: column = $urandom;
      endcase
      beat[32 * port +: 32] = column;
    end
    return beat;
  endfunction

  function automatic int half_of(int bank, int word);
    return 2 * bank + word / (WORDS / 2);
  endfunction

  // A write must not follow a read of its bank by one cycle, because both would reach the macros at one edge
  function automatic bit write_legal(int bank, int word);
    return !unread[half_of(bank, word)] && last_read_bank != bank;
  endfunction

  // Stimulus
  task automatic step();
    @(negedge clk);
    wr_en = 1'b0;
    rd_en = 1'b0;
    rel_en = 1'b0;
  endtask

  task automatic drain();
    repeat (READ_LATENCY + 2) step();
  endtask

  task automatic force_write(int bank, int word, logic [127:0] data);
    wr_en = 1'b1;
    wr_bank = 2'(bank);
    wr_addr = 8'(word);
    wr_data = data;
  endtask

  task automatic put_write(int bank, int word, logic [127:0] data);
    if (!write_legal(bank, word)) begin
      $fatal(1, "testbench drove an illegal write to bank %0d word %0d", bank, word);
    end
    force_write(bank, word, data);
  endtask

  task automatic put_read(int bank, int word);
    rd_en = 1'b1;
    rd_bank = 2'(bank);
    rd_addr = 8'(word);
  endtask

  task automatic put_release(int half);
    rel_en = 1'b1;
    rel_half = 3'(half);
  endtask

  task automatic check_macro_map();
    step();
    -> map_check;
    step();
  endtask

  task automatic release_all();
    for (int half = 0; half < HALVES; half++) begin
      put_release(half);
      step();
    end
  endtask

  // Fill, with reads of other banks
  task automatic write_all(pattern_kind kind);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        int next_bank = word == WORDS - 1 ? (bank + 1) % BANKS : bank;
        int other_bank = (bank + 1 + $urandom_range(BANKS - 2)) % BANKS;
        put_write(bank, word, beat_of(kind, bank, word));
        if (other_bank != next_bank && $urandom_range(1) == 1) begin
          put_read(other_bank, $urandom_range(WORDS - 1));
        end
        step();
      end
    end
  endtask

  task automatic read_bank_major();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        put_read(bank, word);
        step();
      end
    end
  endtask

  task automatic read_word_major();
    for (int word = WORDS - 1; word >= 0; word--) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        put_read(bank ^ (word % BANKS), word);
        step();
      end
    end
  endtask

  // Read order of the pass. While resource k's upper half is read, its released lower half takes the next
  // UE's beats in the cycles of the reference reads, which is the only slot clear of a bank-k read.
  task automatic pass_reads();
    for (int group = 0; group < GROUPS; group++) begin
      for (int port = 0; port < RECEIVE_PORTS; port++) begin
        put_read(0, RECEIVE_PORTS * group + port);
        repeat (3) step();
      end
    end

    for (int resource = 1; resource < BANKS; resource++) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int port = 0; port < RECEIVE_PORTS; port++) begin
          int word = RECEIVE_PORTS * group + port;
          put_read(0, word);
          if (group >= GROUPS / 2) begin
            put_write(resource, word - WORDS / 2, beat_of(RANDOM, resource, word));
          end
          step();

          put_read(resource, word);
          step();
          pass_pairs++;

          if (word == WORDS / 2 - 1) begin
            put_release(half_of(resource, 0));
          end
          if (word == WORDS - 1) begin
            put_release(half_of(resource, WORDS - 1));
          end
          step();
        end
      end
    end

    put_release(half_of(0, 0));
    step();
    put_release(half_of(0, WORDS - 1));
    step();
  endtask

  // Random legal traffic
  task automatic random_traffic(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      int bank = $urandom_range(BANKS - 1);
      int word = $urandom_range(WORDS - 1);
      int half = $urandom_range(HALVES - 1);
      bit write = 1'b0;

      if ($urandom_range(3) != 0) begin
        put_read($urandom_range(BANKS - 1), $urandom_range(WORDS - 1));
      end
      if ($urandom_range(1) == 1 && write_legal(bank, word)) begin
        put_write(bank, word, beat_of(RANDOM, bank, word));
        write = 1'b1;
      end
      if ($urandom_range(11) == 0 && !(write && half == half_of(bank, word))) begin
        put_release(half);
      end
      step();
    end
  endtask

  task automatic reset_pulse(int length, int delay);
    repeat (delay) @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic finish_illegal_run();
    drain();
    $display("BENCH FAIL: end of the illegal-access run +bad=%s", bad);
    $fatal(1, "illegal-access run");
  endtask

  // Watchdog
  initial begin
    #400_000;
    $display("BENCH FAIL: watchdog expired at edge %0d", edges);
    $fatal(1, "watchdog");
  end

  initial begin
    if (!$value$plusargs("bad=%s", bad)) begin
      bad = "";
    end

    // Reset
    repeat (4) step();
    rst_n = 1'b1;
    step();

    // Illegal accesses
    if (bad == "unread") begin
      put_write(2, 127, beat_of(RANDOM, 2, 127));
      step();
      force_write(2, 5, beat_of(RANDOM, 2, 5));
      step();
      finish_illegal_run();
    end
    if (bad == "other_half") begin
      put_write(1, 255, beat_of(RANDOM, 1, 255));
      step();
      put_release(half_of(1, 0));
      step();
      force_write(1, 128, beat_of(RANDOM, 1, 128));
      step();
      finish_illegal_run();
    end
    if (bad == "same_bank") begin
      put_read(3, 9);
      step();
      force_write(3, 10, beat_of(RANDOM, 3, 10));
      step();
      finish_illegal_run();
    end
    if (bad != "") begin
      $fatal(1, "unknown +bad=%s", bad);
    end

    // Every word in each pattern
    write_all(ADDRESS);
    check_macro_map();
    read_bank_major();
    release_all();

    write_all(WALKING_ONES);
    check_macro_map();
    read_word_major();
    release_all();

    write_all(WALKING_ZEROS);
    check_macro_map();
    read_bank_major();
    release_all();

    write_all(RANDOM);
    check_macro_map();
    read_word_major();
    release_all();
    drain();

    // Read order of the pass
    write_all(RANDOM);
    pass_reads();
    read_bank_major();
    release_all();
    drain();

    // Order on one bank
    put_write(1, 77, beat_of(RANDOM, 1, 77));
    step();
    put_read(1, 77);
    step();
    step();
    put_read(1, 77);
    put_write(1, 77, beat_of(RANDOM, 1, 77));
    step();
    step();
    put_read(1, 77);
    step();
    step();
    put_write(1, 77, beat_of(RANDOM, 1, 77));
    step();
    put_read(1, 77);
    step();
    drain();

    // Unread flags and releases
    for (int bank = 0; bank < BANKS; bank++) begin
      put_write(bank, 127, beat_of(RANDOM, bank, 127));
      step();
      put_write(bank, 255, beat_of(RANDOM, bank, 255));
      step();
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      put_read(bank, 127);
      step();
      put_read(bank, 255);
      step();
      put_release(half_of(bank, 0));
      step();
      put_write(bank, 127, beat_of(RANDOM, bank, 127));
      step();
      put_release(half_of(bank, 255));
      step();
      put_write(bank, 255, beat_of(RANDOM, bank, 255));
      step();
      put_read(bank, 255);
      step();
      put_read(bank, 127);
      step();
    end
    drain();
    release_all();

    // Random traffic
    random_traffic(4000);
    drain();
    release_all();

    // Test mode keeps the macros off, so the write is lost and the old word reads back afterwards.
    put_write(2, 40, beat_of(RANDOM, 2, 40));
    step();
    drain();
    test_mode = 1'b1;
    drain();
    put_write(2, 40, beat_of(RANDOM, 2, 40));
    step();
    put_read(2, 40);
    step();
    put_read(0, 3);
    step();
    drain();
    test_mode = 1'b0;
    check_macro_map();
    put_read(2, 40);
    step();
    put_read(2, 41);
    step();
    step();
    put_write(2, 41, beat_of(RANDOM, 2, 41));
    put_read(2, 41);
    step();
    drain();

    // The reset clears the unread flags, so the full bank 2 takes a write without a release.
    for (int word = 0; word < WORDS; word++) begin
      put_write(2, word, beat_of(RANDOM, 2, word));
      step();
    end
    rst_n = 1'b0;
    step();
    step();
    rst_n = 1'b1;
    put_write(2, 0, beat_of(RANDOM, 2, 0));
    put_read(2, 0);
    step();
    put_read(2, 0);
    step();
    drain();

    // Resets in mid-traffic
    for (int pulse = 0; pulse < 4; pulse++) begin
      automatic int length = pulse == 3 ? 8 : pulse + 1;
      fork
        random_traffic(60);
        reset_pulse(length, 20 + pulse);
      join
      put_read(3, 200);
      step();
      drain();
    end

    // Every word after the resets
    release_all();
    write_all(ADDRESS);
    check_macro_map();
    read_word_major();
    release_all();
    drain();

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (!verified[bank][word]) begin
          $error("bank %0d word %0d never read back", bank, word);
          errors++;
        end
      end
    end
    if (pass_pairs != (BANKS - 1) * WORDS || reads_checked < 10000 || reads_unchecked == 0 ||
        map_words_checked < 5 * BANKS * PORTS * WORDS) begin
      $error("coverage: %0d pass pairs, %0d reads checked, %0d unchecked, %0d macro words checked", pass_pairs,
             reads_checked, reads_unchecked, map_words_checked);
      errors++;
    end

    $display("%0d reads checked, %0d in test mode or of cleared words, %0d macro words checked", reads_checked,
             reads_unchecked, map_words_checked);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $fatal(1, "mismatches");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
