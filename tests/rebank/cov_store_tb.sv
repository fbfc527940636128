// Covariance store testbench, release 3.0 banking

module cov_store_tb;

  localparam int ENTRIES = 320;
  localparam int WORDS = 107;
  localparam int WAYS = 3;
  localparam int RESOURCES = 4;
  localparam int GROUPS = 8;
  localparam int GROUP_ENTRIES = 10;
  localparam int SLOT_READS = 16;
  localparam int BROADCAST_LATENCY = 2;

  typedef enum {ADDRESS, WALKING_ONES, WALKING_ZEROS, RANDOM} pattern_kind;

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

  // Reference model
  typedef struct {
    int           due;
    int           word;
    bit           check_data;
    logic [191:0] data;
    logic [191:0] mask;
  } broadcast_record;

  typedef struct {
    int          entry;
    logic [63:0] data;
  } write_request;

  logic [63:0]     entries [ENTRIES];
  bit              known [ENTRIES];
  bit              verified [ENTRIES];
  broadcast_record in_flight [$];
  write_request    write_queue [$];
  bit              taken = 1'b0;
  int              edges = 0;
  int              errors = 0;
  int              writes_taken = 0;
  int              writes_held = 0;
  int              broadcasts_checked = 0;
  int              broadcasts_unchecked = 0;
  int              slot_reads = 0;
  string           bad;

  function automatic broadcast_record broadcast_of(int word);
    broadcast_record record;
    record.due = edges + BROADCAST_LATENCY;
    record.word = word;
    record.check_data = !test_mode;
    for (int way = 0; way < WAYS; way++) begin
      int entry = WAYS * word + way;
      if (entry < ENTRIES && known[entry]) begin
        record.data[64 * way +: 64] = entries[entry];
        record.mask[64 * way +: 64] = '1;
      end else begin
        record.data[64 * way +: 64] = '0;
        record.mask[64 * way +: 64] = '0;
      end
    end
    return record;
  endfunction

  always @(posedge clk) begin
    edges++;
    taken = 1'b0;
    if (rst_n !== 1'b1) begin
      if (edges > 1 && wr_ready !== 1'b0) begin
        $error("edge %0d: wr_ready %b in reset", edges, wr_ready);
        errors++;
      end
      in_flight.delete();
      for (int entry = 0; entry < ENTRIES; entry++) begin
        known[entry] = 1'b0;
      end
    end else begin
      if (wr_ready !== !rd_en) begin
        $error("edge %0d: wr_ready %b with rd_en %b", edges, wr_ready, rd_en);
        errors++;
      end

      if (wr_valid && rd_en) begin
        writes_held++;
      end
      if (wr_valid && wr_ready === 1'b1) begin
        taken = 1'b1;
        writes_taken++;
        if (!test_mode && int'(wr_entry) < ENTRIES) begin
          entries[wr_entry] = wr_data;
          known[wr_entry] = 1'b1;
        end
      end

      if (rd_en) begin
        in_flight.push_back(broadcast_of(int'(rd_addr)));
      end
    end
  end

  // Output check
  always @(negedge clk) begin
    bit due;
    if (edges > 0) begin
      due = in_flight.size() != 0 && in_flight[0].due == edges;
      if (bc_valid !== due) begin
        $error("edge %0d: bc_valid %b, expected %b", edges, bc_valid, due);
        errors++;
      end
      if (due) begin
        if (!in_flight[0].check_data) begin
          broadcasts_unchecked++;
        end else if ((bc_data & in_flight[0].mask) !== in_flight[0].data) begin
          $error("edge %0d: word %0d broadcast %h, expected %h under mask %h", edges, in_flight[0].word,
                 bc_data, in_flight[0].data, in_flight[0].mask);
          errors++;
        end else begin
          for (int way = 0; way < WAYS; way++) begin
            if (in_flight[0].mask[64 * way]) begin
              verified[WAYS * in_flight[0].word + way] = 1'b1;
            end
          end
          broadcasts_checked++;
        end
        void'(in_flight.pop_front());
      end
    end
  end

  // Write port driver
  always @(negedge clk) begin
    if (taken) begin
      wr_valid = 1'b0;
    end
    if (!wr_valid && write_queue.size() != 0) begin
      wr_valid = 1'b1;
      wr_entry = 9'(write_queue[0].entry);
      wr_data = write_queue[0].data;
      void'(write_queue.pop_front());
    end
  end

  // Macro map, read from the macro models
  event map_check;
  int   map_words_checked = 0;

  for (genvar macro = 0; macro < 2 * WAYS; macro++) begin : g_map
    localparam int BANK = macro / 2;
    localparam int HALF = macro % 2;

    always @(map_check) begin
      for (int word = 0; word < WORDS; word++) begin
        automatic int entry = WAYS * word + BANK;
        automatic logic [31:0] held = dut.g_macro[macro].u_sram.u_macro.mem[word];
        if (entry < ENTRIES && known[entry]) begin
          if (held !== entries[entry][32 * HALF +: 32]) begin
            $error("macro %0d word %0d holds %h, expected %h", macro, word, held, entries[entry][32 * HALF +: 32]);
            errors++;
          end
          map_words_checked++;
        end
      end
    end
  end

  // Data patterns
  function automatic logic [63:0] entry_of(pattern_kind kind, int entry);
    int word = entry / WAYS;
    int low_macro = 2 * (entry % WAYS);
    logic [31:0] low;
    logic [31:0] high;
    case (kind)
      ADDRESS: begin
        low = {4'h3, 2'(entry % WAYS), 7'(word), 9'(entry), 10'(~entry)};
        high = {4'hc, 2'(~(entry % WAYS)), 7'(~word), 9'(~entry), 10'(entry)};
      end
      WALKING_ONES: begin
        low = 32'd1 << ((word + 11 * low_macro) % 32);
        high = 32'd1 << ((word + 11 * (low_macro + 1)) % 32);
      end
      WALKING_ZEROS: begin
        low = ~(32'd1 << ((word + 11 * low_macro) % 32));
        high = ~(32'd1 << ((word + 11 * (low_macro + 1)) % 32));
      end
      default: begin
        low = $urandom;
        high = $urandom;
      end
    endcase
    return {high, low};
  endfunction

  // Stimulus
  task automatic step();
    @(negedge clk);
    rd_en = 1'b0;
  endtask

  task automatic drain();
    repeat (BROADCAST_LATENCY + 2) step();
  endtask

  task automatic put_read(int word);
    rd_en = 1'b1;
    rd_addr = 7'(word);
  endtask

  task automatic queue_write(int entry, logic [63:0] data);
    write_queue.push_back('{entry, data});
  endtask

  task automatic wait_writes();
    while (write_queue.size() != 0 || wr_valid) begin
      step();
    end
  endtask

  // Fill, with broadcasts cutting in
  task automatic write_all(pattern_kind kind, int read_percent);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      queue_write(entry, entry_of(kind, entry));
    end
    while (write_queue.size() != 0 || wr_valid) begin
      if ($urandom_range(99) < read_percent) begin
        put_read($urandom_range(WORDS - 1));
      end
      step();
    end
  endtask

  task automatic check_macro_map();
    step();
    -> map_check;
    step();
  endtask

  task automatic read_all(bit descending);
    for (int index = 0; index < WORDS; index++) begin
      put_read(descending ? WORDS - 1 - index : index);
      step();
    end
  endtask

  // One slot of a round
  task automatic broadcast_slot(int group);
    int reads = 0;
    for (int resource = 0; resource < RESOURCES; resource++) begin
      int first = GROUPS * GROUP_ENTRIES * resource + GROUP_ENTRIES * group;
      for (int word = first / WAYS; word <= (first + GROUP_ENTRIES - 1) / WAYS; word++) begin
        put_read(word);
        step();
        reads++;
      end
    end
    if (reads != SLOT_READS) begin
      $error("slot of group %0d took %0d reads", group, reads);
      errors++;
    end
    slot_reads += reads;
  endtask

  task automatic random_traffic(int cycles, int read_percent);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (write_queue.size() < 2) begin
        automatic int entry = $urandom_range(ENTRIES - 1);
        queue_write(entry, entry_of(RANDOM, entry));
      end
      if ($urandom_range(99) < read_percent) begin
        put_read($urandom_range(WORDS - 1));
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
    #200_000;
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
    if (bad == "entry") begin
      queue_write(ENTRIES - 1, entry_of(RANDOM, ENTRIES - 1));
      queue_write(ENTRIES, entry_of(RANDOM, ENTRIES));
      wait_writes();
      finish_illegal_run();
    end
    if (bad == "word") begin
      put_read(WORDS - 1);
      step();
      put_read(WORDS);
      step();
      finish_illegal_run();
    end
    if (bad != "") begin
      $fatal(1, "unknown +bad=%s", bad);
    end

    // Every entry in each pattern
    write_all(ADDRESS, 0);
    check_macro_map();
    read_all(1'b0);
    write_all(WALKING_ONES, 30);
    check_macro_map();
    read_all(1'b1);
    write_all(WALKING_ZEROS, 30);
    check_macro_map();
    read_all(1'b0);
    write_all(RANDOM, 50);
    check_macro_map();
    read_all(1'b1);
    drain();

    // Full-rate round, write held off
    write_all(RANDOM, 0);
    begin
      automatic int taken_before = writes_taken;
      queue_write(WAYS * 40 + 1, entry_of(RANDOM, WAYS * 40 + 1));
      for (int group = 0; group < GROUPS; group++) begin
        broadcast_slot(group);
      end
      if (writes_taken != taken_before || !wr_valid) begin
        $error("a write was taken during the round");
        errors++;
      end
      step();
      if (writes_taken != taken_before + 1) begin
        $error("the held write was not taken in the first cycle after the round");
        errors++;
      end
      put_read(40);
      step();
    end
    drain();

    // Slots with a free cycle between
    for (int group = 0; group < GROUPS; group++) begin
      automatic int entry = GROUPS * GROUP_ENTRIES * (group % RESOURCES) + GROUP_ENTRIES * group + group;
      queue_write(entry, entry_of(RANDOM, entry));
    end
    for (int group = 0; group < GROUPS; group++) begin
      broadcast_slot(group);
      step();
    end
    wait_writes();
    for (int group = 0; group < GROUPS; group++) begin
      broadcast_slot(group);
    end
    drain();

    // Random traffic
    random_traffic(3000, 50);
    wait_writes();
    drain();

    // Test mode keeps the macros off, so the write is taken but lost.
    queue_write(100, entry_of(RANDOM, 100));
    wait_writes();
    drain();
    test_mode = 1'b1;
    drain();
    queue_write(100, entry_of(RANDOM, 100));
    wait_writes();
    put_read(100 / WAYS);
    step();
    put_read(0);
    step();
    drain();
    test_mode = 1'b0;
    check_macro_map();
    put_read(100 / WAYS);
    step();
    queue_write(101, entry_of(RANDOM, 101));
    wait_writes();
    put_read(101 / WAYS);
    step();
    drain();

    // Resets in mid-traffic
    for (int pulse = 0; pulse < 4; pulse++) begin
      automatic int length = pulse == 3 ? 8 : pulse + 1;
      fork
        random_traffic(50, 50);
        reset_pulse(length, 13 + pulse);
      join
      wait_writes();
      drain();
    end

    // First cycle after a reset
    begin
      automatic int taken_before = writes_taken;
      rst_n = 1'b0;
      queue_write(21, entry_of(RANDOM, 21));
      repeat (3) step();
      if (writes_taken != taken_before) begin
        $error("a write was taken in reset");
        errors++;
      end
      rst_n = 1'b1;
      step();
      if (writes_taken != taken_before + 1) begin
        $error("the write was not taken in the first cycle after the reset");
        errors++;
      end
      put_read(7);
      step();
    end
    rst_n = 1'b0;
    step();
    step();
    rst_n = 1'b1;
    put_read(7);
    step();
    queue_write(22, entry_of(RANDOM, 22));
    wait_writes();
    put_read(7);
    step();
    drain();

    // Every entry after the resets
    write_all(ADDRESS, 50);
    check_macro_map();
    read_all(1'b0);
    drain();

    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!verified[entry]) begin
        $error("entry %0d never broadcast", entry);
        errors++;
      end
    end
    if (slot_reads != 3 * GROUPS * SLOT_READS || broadcasts_checked < 2000 || broadcasts_unchecked == 0 ||
        writes_held < 300 || map_words_checked < 5 * 2 * ENTRIES) begin
      $error("coverage: %0d slot reads, %0d broadcasts checked, %0d unchecked, %0d writes held, %0d macro words",
             slot_reads, broadcasts_checked, broadcasts_unchecked, writes_held, map_words_checked);
      errors++;
    end

    $display("%0d broadcasts checked, %0d in test mode, %0d writes taken, %0d held by reads, %0d macro words checked",
             broadcasts_checked, broadcasts_unchecked, writes_taken, writes_held, map_words_checked);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $fatal(1, "mismatches");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
