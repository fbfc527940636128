// Top-level testbench of Sunshiner-SRS, checked against the reference model
module sunshiner_srs_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import srs_model_pkg::*;
  import srs_tb_pkg::*;

  localparam logic [8:0] CONFIG_AT_RESET = 9'h152;
  localparam int MOST_ERRORS = 8;

  // Reset edges fall half a picosecond off the clock grid, so that no synchronizer samples a reset on its edge.
  localparam real RESET_SKEW = 0.2115;

  // Transfer windows around a reset, for the next clock edge
  localparam int WINDOW_OPEN = 0;
  localparam int WINDOW_GRACE = 1;
  localparam int WINDOW_CLOSED = 2;

  // Reset kinds
  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  logic ch_valid = 1'b0;
  wire ch_ready;
  logic [127:0] ch_data = '0;
  logic [15:0] ch_noise = '0;
  logic [7:0] ch_tag = '0;
  logic ch_first = 1'b0;
  logic ch_last = 1'b0;

  logic sch_req_valid = 1'b0;
  wire sch_req_ready;
  logic sch_req_op = 1'b0;
  logic [7:0] sch_req_tag = '0;
  logic [1:0] sch_req_num_res = '0;
  logic [3:0] sch_req_four_port = '0;
  logic [1:0] sch_req_max_rank = '0;
  logic [1:0] sch_req_coherence = '0;
  logic [1:0] sch_req_subset = '0;
  logic [1:0] sch_req_rank = '0;
  wire sch_rsp_valid;
  wire [7:0] sch_rsp_tag;
  wire [1:0] sch_rsp_status;
  wire [1:0] sch_rsp_sri;
  wire [4:0] sch_rsp_tpmi;
  wire [1:0] sch_rsp_rank;
  wire [19:0] sch_rsp_capacity;

  logic [5:0] ring_id = 6'h15;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_data;

  sunshiner_srs dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ch_valid          (ch_valid),
    .ch_ready          (ch_ready),
    .ch_data           (ch_data),
    .ch_noise          (ch_noise),
    .ch_tag            (ch_tag),
    .ch_first          (ch_first),
    .ch_last           (ch_last),
    .sch_req_valid     (sch_req_valid),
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
    .sch_rsp_tag       (sch_rsp_tag),
    .sch_rsp_status    (sch_rsp_status),
    .sch_rsp_sri       (sch_rsp_sri),
    .sch_rsp_tpmi      (sch_rsp_tpmi),
    .sch_rsp_rank      (sch_rsp_rank),
    .sch_rsp_capacity  (sch_rsp_capacity),
    .ring_id           (ring_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int steps = -1;
  real core_period = 0.952;
  real ring_period = 4.0;
  real ring_phase = 1.313;
  real watchdog_us = 200.0;
  bit run_started = 1'b0;

  srs_model model = null;
  bench_random rng = null;
  bench_random junk = null;
  int lanes = 0;
  int errors = 0;
  logic [7:0] next_tag = '0;

  //--------------------------------------------------------------------------------------------------------------------
  // Verdict

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in run %s", errors, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH MISMATCH at %0.3f ns: %s", $realtime, message);
    if (errors >= MOST_ERRORS) begin
      finish_bench();
    end
  endfunction

  function automatic void stop(string message);
    fail(message);
    finish_bench();
  endfunction

  //--------------------------------------------------------------------------------------------------------------------
  // Clock edges counted around each reset

  longint core_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  longint ring_cycle = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n) begin
      core_low_edges = 0;
      if (core_high_edges < 1000000) begin
        core_high_edges++;
      end
    end else begin
      core_high_edges = 0;
      if (core_low_edges < 1000000) begin
        core_low_edges++;
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n) begin
      ring_low_edges = 0;
      if (ring_high_edges < 1000000) begin
        ring_high_edges++;
      end
    end else begin
      ring_high_edges = 0;
      if (ring_low_edges < 1000000) begin
        ring_low_edges++;
      end
    end
  end

  // A reset synchronizer of two stages and one more register: transfers at the first three edges after assertion
  // still reach the logic, and the ready registers hold the ports shut through the third edge after release. Test
  // mode bypasses the synchronizers, so the reset port acts at the next edge.
  function automatic int core_window();
    if (test_mode) begin
      return core_rst_n ? (core_high_edges >= 1 ? WINDOW_OPEN : WINDOW_CLOSED)
                        : (core_low_edges == 0 ? WINDOW_GRACE : WINDOW_CLOSED);
    end
    if (core_rst_n) begin
      return core_high_edges >= 3 ? WINDOW_OPEN : WINDOW_CLOSED;
    end
    return core_low_edges <= 2 ? WINDOW_GRACE : WINDOW_CLOSED;
  endfunction

  function automatic int ring_window();
    if (test_mode) begin
      return ring_rst_n ? (ring_high_edges >= 1 ? WINDOW_OPEN : WINDOW_GRACE)
                        : (ring_low_edges == 0 ? WINDOW_GRACE : WINDOW_CLOSED);
    end
    if (ring_rst_n) begin
      return ring_high_edges >= 3 ? WINDOW_OPEN : WINDOW_GRACE;
    end
    return ring_low_edges <= 2 ? WINDOW_GRACE : WINDOW_CLOSED;
  endfunction

  // The response register seen now was loaded at the last edge
  function automatic bit core_may_respond();
    return core_rst_n ? core_high_edges >= 4 : core_low_edges <= 3;
  endfunction

  //--------------------------------------------------------------------------------------------------------------------
  // Channel ingest: driver, framing tracker and ch_ready rules

  typedef struct {
    logic [127:0] data;
    logic [15:0] noise;
    logic [7:0] tag;
    bit first;
    bit last;
    int gap;
  } beat_item_t;

  beat_item_t beat_queue [$];
  bit core_checks = 1'b0;
  bit core_reset_taken = 1'b0;
  int beats_taken = 0;
  int ues_completed = 0;
  longint first_beat_cycle [$];
  longint last_beat_cycle [$];
  bit frame_active = 1'b0;
  int frame_beats = 0;
  int ready_expect_now = -1;
  int ready_expect_next = -1;

  function automatic void track_framing(beat_item_t item);
    bit in_frame;
    bit complete;
    if (item.first) begin
      frame_active = 1'b1;
      frame_beats = 0;
      first_beat_cycle.push_back(core_cycle + 1);
    end
    in_frame = frame_active;
    complete = 1'b0;
    if (frame_active) begin
      frame_beats++;
      if (item.last) begin
        frame_active = 1'b0;
        complete = frame_beats % 256 == 0;
      end else if (frame_beats == 1024) begin
        frame_active = 1'b0;
      end
    end
    if (complete) begin
      ues_completed++;
    end

    // ch_ready falls after every ch_last, and comes back in the next cycle after a dropped UE
    if (item.last) begin
      last_beat_cycle.push_back(core_cycle + 1);
      ready_expect_now = 0;
      ready_expect_next = in_frame && !complete ? 1 : -1;
    end
  endfunction

  function automatic void drive_ingest();
    bit offer;
    offer = beat_queue.size() != 0;
    if (offer && beat_queue[0].gap > 0) begin
      beat_queue[0].gap = beat_queue[0].gap - 1;
      offer = 1'b0;
    end
    ch_valid = offer;
    if (offer) begin
      ch_data = beat_queue[0].data;
      ch_noise = beat_queue[0].noise;
      ch_tag = beat_queue[0].tag;
      ch_first = beat_queue[0].first;
      ch_last = beat_queue[0].last;
    end else begin
      ch_data = junk.wide();
      ch_noise = 16'(junk.word());
      ch_tag = 8'(junk.word());
      ch_first = junk.chance(50);
      ch_last = junk.chance(50);
    end

    // ch_ready is a register, so the transfer at the next edge is known now
    if (offer && ch_ready === 1'b1 && core_checks) begin
      case (core_window())
        WINDOW_OPEN: begin
          model.beat(beat_queue[0].data, beat_queue[0].noise, beat_queue[0].tag, beat_queue[0].first, beat_queue[0].last);
          track_framing(beat_queue[0]);
          beats_taken++;
          void'(beat_queue.pop_front());
        end
        WINDOW_GRACE: begin
          // The reset clears this beat, so it is offered again afterwards
        end
        default: begin
          fail("a beat was taken while the core is in reset");
        end
      endcase
    end
  endfunction

  function automatic void check_ch_ready();
    int expected;
    expected = ready_expect_now;
    ready_expect_now = ready_expect_next;
    ready_expect_next = -1;
    if (expected < 0 || !core_rst_n || core_high_edges < 8) begin
      return;
    end
    if (ch_ready !== 1'(expected)) begin
      fail($sformatf("ch_ready is %b, %0d cycle(s) after ch_last was taken, and should be %0d", ch_ready,
                     expected == 0 ? 1 : 2, expected));
    end
  endfunction

  //--------------------------------------------------------------------------------------------------------------------
  // Scheduler port: request driver and response checker

  // How a response is judged: against the model, on its tag and status alone, or against the bench's own
  // expectation where the model does not follow the block (test mode)
  localparam int CHECK_MODEL = 0;
  localparam int CHECK_STATUS = 1;
  localparam int CHECK_BENCH = 2;

  typedef struct {
    req_t req;
    int gap;
    int check;
    rsp_t expect_rsp;
  } request_item_t;

  request_item_t request_queue [$];
  int requests_taken = 0;
  longint accept_cycle [$];
  rsp_t response_log [$];
  longint response_cycle [$];
  int response_check [$];
  rsp_t response_expect [$];

  function automatic string show_response(rsp_t r);
    return $sformatf("tag %0d status %0d sri %0d tpmi %0d rank %0d capacity %0d", r.tag, r.status, r.sri, r.tpmi,
                     r.rank + 1, r.capacity);
  endfunction

  function automatic req_t random_request(bench_random source);
    req_t req;
    logic [31:0] bits;
    bits = source.word();
    req.op = bits[0];
    req.tag = bits[8:1];
    req.num_res = bits[10:9];
    req.four_port = bits[14:11];
    req.max_rank = bits[16:15];
    req.coherence = bits[18:17];
    req.subset = bits[20:19];
    req.rank = bits[22:21];
    return req;
  endfunction

  function automatic void drive_requests();
    bit offer;
    req_t req;
    offer = request_queue.size() != 0;
    if (offer && request_queue[0].gap > 0) begin
      request_queue[0].gap = request_queue[0].gap - 1;
      offer = 1'b0;
    end
    req = offer ? request_queue[0].req : random_request(junk);
    sch_req_valid = offer;
    sch_req_op = req.op;
    sch_req_tag = req.tag;
    sch_req_num_res = req.num_res;
    sch_req_four_port = req.four_port;
    sch_req_max_rank = req.max_rank;
    sch_req_coherence = req.coherence;
    sch_req_subset = req.subset;
    sch_req_rank = req.rank;

    if (offer && sch_req_ready === 1'b1 && core_checks) begin
      case (core_window())
        WINDOW_OPEN: begin
          model.request(req);
          response_check.push_back(request_queue[0].check);
          response_expect.push_back(request_queue[0].expect_rsp);
          accept_cycle.push_back(core_cycle + 1);
          requests_taken++;
          void'(request_queue.pop_front());
        end
        WINDOW_GRACE: begin
        end
        default: begin
          fail("a request was taken while the core is in reset");
        end
      endcase
    end
  endfunction

  function automatic void check_response();
    rsp_t got;
    rsp_t want;
    rsp_t own;
    int check;
    if (sch_rsp_valid !== 1'b1) begin
      return;
    end
    got = '{tag: sch_rsp_tag, status: sch_rsp_status, sri: sch_rsp_sri, tpmi: sch_rsp_tpmi, rank: sch_rsp_rank,
            capacity: sch_rsp_capacity};
    if ($isunknown({sch_rsp_tag, sch_rsp_status, sch_rsp_sri, sch_rsp_tpmi, sch_rsp_rank, sch_rsp_capacity})) begin
      fail("a response carries unknown bits");
    end
    if (!core_may_respond()) begin
      fail($sformatf("a response (%s) was sent while the core is in reset", show_response(got)));
      return;
    end
    check = response_check.size() != 0 ? response_check.pop_front() : CHECK_MODEL;
    own = response_expect.size() != 0 ? response_expect.pop_front() : '0;
    if (!model.next_response(want)) begin
      fail($sformatf("unexpected response: %s", show_response(got)));
    end else if (check == CHECK_STATUS && (got.tag !== want.tag || got.status !== want.status)) begin
      fail($sformatf("response %0d: got %s, expected tag %0d status %0d", response_log.size(), show_response(got),
                     want.tag, want.status));
    end else if (check == CHECK_BENCH && got !== own) begin
      fail($sformatf("response %0d: got %s, expected %s", response_log.size(), show_response(got), show_response(own)));
    end else if (check == CHECK_MODEL && got !== want) begin
      fail($sformatf("response %0d: got %s, expected %s", response_log.size(), show_response(got), show_response(want)));
    end
    response_log.push_back(got);
    response_cycle.push_back(core_cycle);
  endfunction

  //--------------------------------------------------------------------------------------------------------------------
  // Core side, once a cycle between the edges

  always @(negedge core_clk) begin
    if (!core_checks && !core_rst_n && core_low_edges >= 4) begin
      core_checks = 1'b1;
      core_reset_taken = 1'b1;
    end

    if (core_checks) begin
      if ($isunknown({ch_ready, sch_req_ready, sch_rsp_valid})) begin
        fail($sformatf("a control output is unknown: ch_ready %b sch_req_ready %b sch_rsp_valid %b", ch_ready,
                       sch_req_ready, sch_rsp_valid));
      end
      if (scan_out !== '0) begin
        fail($sformatf("scan_out is %h in functional operation", scan_out));
      end
      check_response();
      check_ch_ready();
      if (core_window() == WINDOW_CLOSED && (ch_ready !== 1'b0 || sch_req_ready !== 1'b0)) begin
        fail($sformatf("ch_ready %b and sch_req_ready %b while the core is in reset", ch_ready, sch_req_ready));
      end
    end

    // The model follows the core into reset once no transfer can reach the logic any more
    if (core_rst_n) begin
      core_reset_taken = 1'b0;
    end else if (core_checks && !core_reset_taken && core_low_edges >= 3) begin
      core_reset_taken = 1'b1;
      model.core_reset();
      response_check.delete();
      response_expect.delete();
      frame_active = 1'b0;
      ready_expect_now = -1;
      ready_expect_next = -1;
    end

    if (junk != null) begin
      drive_ingest();
      drive_requests();
    end
  end

  //--------------------------------------------------------------------------------------------------------------------
  // Register ring: driver and checker of every packet

  typedef struct {
    logic [47:0] packet;
    int gap;
    int serial;
    bit check;
    logic [31:0] expect_data;
    logic [31:0] mask;
  } ring_item_t;

  ring_item_t ring_queue [$];
  ring_item_t ring_flight;
  bit ring_flight_valid = 1'b0;
  int ring_flight_window = WINDOW_OPEN;
  bit ring_flight_checked = 1'b0;
  bit ring_checks = 1'b0;
  bit ring_reset_taken = 1'b0;
  int ring_sequence = 0;
  int ring_done = -1;
  logic [31:0] ring_data_of [int];
  bit ring_dropped_of [int];

  function automatic logic [47:0] packet(logic [1:0] command, logic [5:0] node, logic [7:0] address, logic [31:0] data);
    return {command, node, address, data};
  endfunction

  function automatic string show_packet(logic [47:0] p);
    return $sformatf("%0d/%02h/%02h/%08h", p[47:46], p[45:40], p[39:32], p[31:0]);
  endfunction

  function automatic void check_ring_output();
    logic [47:0] expected;
    bit own;
    bit dropped;

    // Nothing is judged before the first ring reset has acted
    if (!ring_checks || !ring_flight_checked) begin
      if (ring_flight_valid) begin
        ring_data_of[ring_flight.serial] = ring_out_data[31:0];
        ring_dropped_of[ring_flight.serial] = ring_out_valid !== 1'b1;
        ring_done = ring_flight.serial;
      end
      return;
    end
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown");
      return;
    end
    if (ring_out_valid && $isunknown(ring_out_data)) begin
      fail("ring_out_data is unknown in a packet");
    end
    if (!ring_flight_valid) begin
      if (ring_out_valid) begin
        fail($sformatf("ring packet %s sent with none coming in", show_packet(ring_out_data)));
      end
      return;
    end

    dropped = !ring_out_valid;
    if (ring_flight_window == WINDOW_CLOSED && ring_out_valid) begin
      fail($sformatf("ring packet %s passed while the ring is in reset", show_packet(ring_out_data)));
    end else if (ring_flight_window == WINDOW_OPEN && dropped) begin
      fail($sformatf("ring packet %s was lost", show_packet(ring_flight.packet)));
    end else if (!dropped) begin
      own = ring_flight.packet[45:40] == ring_id && ring_flight.packet[47] == 1'b0;
      expected = ring_flight.packet;
      if (own) begin
        expected[47:46] = ring_flight.packet[46] ? 2'd3 : 2'd2;
      end
      if (own && !ring_flight.packet[46]) begin
        if (ring_out_data[47:32] !== expected[47:32]) begin
          fail($sformatf("read %s answered as %s", show_packet(ring_flight.packet), show_packet(ring_out_data)));
        end else if (ring_flight.check &&
                     (ring_out_data[31:0] & ring_flight.mask) !== (ring_flight.expect_data & ring_flight.mask)) begin
          fail($sformatf("register %02h reads %08h, expected %08h", ring_flight.packet[39:32], ring_out_data[31:0],
                         ring_flight.expect_data & ring_flight.mask));
        end
      end else if (ring_out_data !== expected) begin
        fail($sformatf("ring packet %s came out as %s, expected %s", show_packet(ring_flight.packet),
                       show_packet(ring_out_data), show_packet(expected)));
      end
    end
    ring_data_of[ring_flight.serial] = ring_out_data[31:0];
    ring_dropped_of[ring_flight.serial] = dropped;
    ring_done = ring_flight.serial;
  endfunction

  always @(negedge ring_clk) begin
    if (!ring_checks && !ring_rst_n && ring_low_edges >= 4) begin
      ring_checks = 1'b1;
      ring_reset_taken = 1'b1;
    end

    check_ring_output();

    if (ring_rst_n) begin
      ring_reset_taken = 1'b0;
    end else if (ring_checks && !ring_reset_taken && ring_low_edges >= 3) begin
      ring_reset_taken = 1'b1;
      model.ring_reset();
    end

    // Next packet
    ring_flight_valid = 1'b0;
    if (ring_queue.size() != 0 && ring_queue[0].gap > 0) begin
      ring_queue[0].gap = ring_queue[0].gap - 1;
    end else if (ring_queue.size() != 0) begin
      ring_flight = ring_queue.pop_front();
      ring_flight_valid = 1'b1;
    end
    ring_flight_window = ring_window();
    ring_flight_checked = ring_checks;
    ring_in_valid = ring_flight_valid;
    ring_in_data = ring_flight_valid ? ring_flight.packet : (junk != null ? 48'(junk.next()) : '0);
  end

  //--------------------------------------------------------------------------------------------------------------------
  // Waiting

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_beats(int limit = 20000);
    int waited;
    waited = 0;
    while (beat_queue.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        stop($sformatf("%0d beats still not taken after %0d cycles", beat_queue.size(), limit));
      end
    end
  endtask

  task automatic wait_beats_taken(int count, int limit = 20000);
    int waited;
    waited = 0;
    while (beats_taken < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        stop($sformatf("only %0d of %0d beats taken after %0d cycles", beats_taken, count, limit));
      end
    end
  endtask

  task automatic wait_requests(int limit = 20000);
    int waited;
    waited = 0;
    while (request_queue.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        stop($sformatf("%0d requests still not taken after %0d cycles", request_queue.size(), limit));
      end
    end
  endtask

  // Limits are set for six lanes; a search takes longer in proportion with fewer.
  task automatic wait_responses(int count, int limit = 30000);
    int waited;
    waited = 0;
    limit = lanes > 0 ? limit * 6 / lanes : limit * 3;
    while (response_log.size() < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        stop($sformatf("only %0d of %0d responses after %0d cycles", response_log.size(), count, limit));
      end
    end
  endtask

  // No response may come, and the model must have none left over
  task automatic expect_quiet(int cycles);
    int seen;
    rsp_t left;
    seen = response_log.size();
    core_cycles(cycles);
    if (response_log.size() != seen) begin
      fail($sformatf("%0d response(s) came while none was due", response_log.size() - seen));
    end
    if (model.next_response(left)) begin
      fail($sformatf("the block never sent the response %s", show_response(left)));
    end
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Ring transactions

  function automatic int ring_push(logic [47:0] p, int gap = 0, bit check = 1'b0, logic [31:0] expect_data = '0,
                                   logic [31:0] mask = '1);
    ring_item_t item;
    item.packet = p;
    item.gap = gap;
    item.serial = ring_sequence;
    item.check = check;
    item.expect_data = expect_data;
    item.mask = mask;
    ring_queue.push_back(item);
    ring_sequence++;
    return item.serial;
  endfunction

  task automatic ring_wait(int serial);
    int waited;
    waited = 0;
    while (ring_done < serial) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 5000) begin
        stop("a ring packet never came back");
      end
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    int serial;
    serial = ring_push(packet(2'd0, ring_id, address, junk.word()));
    ring_wait(serial);
    if (ring_dropped_of[serial]) begin
      stop($sformatf("the read of register %02h was dropped", address));
    end
    data = ring_data_of[serial];
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    int serial;
    serial = ring_push(packet(2'd1, ring_id, address, data));
    ring_wait(serial);
    if (ring_dropped_of[serial]) begin
      stop($sformatf("the write of register %02h was dropped", address));
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what = "");
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %02h reads %08h, expected %08h %s", address, value, expected, what));
    end
  endtask

  function automatic cfg_t config_of(logic [8:0] value);
    cfg_t cfg;
    cfg.kp = value[3:0];
    cfg.ki = value[7:4];
    cfg.align_en = value[8];
    return cfg;
  endfunction

  // Only between UEs: the core pulls the copy within a few ring cycles, and a pass takes it per resource
  task automatic write_config(logic [8:0] value, logic [22:0] spare = '0);
    ring_write(REG_CONFIG, {spare, value});
    model.set_config(config_of(value));
    ring_cycles(40);
  endtask

  task automatic wait_cov_complete(int limit = 4000);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ring_cycles(8);
      ring_read(REG_STATUS, status);
      polls++;
      if (polls * 9 > limit) begin
        stop("COV_COMPLETE never came");
      end
    end while (!status[1]);
  endtask

  // Every register once the block is at rest: the snapshot is refreshed first
  task automatic check_registers(string when);
    logic [31:0] value;
    ring_cycles(40);
    ring_read(REG_CAPABILITY, value);
    if (value !== 32'(lanes)) begin
      fail($sformatf("CAPABILITY reads %08h, and %0d lanes at first %s", value, lanes, when));
    end
    for (int address = 1; address < 12; address++) begin
      expect_register(8'(address), model.read_reg(8'(address)), when);
    end
    expect_register(8'h0C, '0, when);
    expect_register(8'h80 | 8'(rng.range(0, 127)), '0, when);
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Stimulus

  function automatic ue_stimulus make_ue(int resources, logic [3:0] four_port, channel_kind_t kind, int noise_low,
                                         int noise_high);
    ue_stimulus ue;
    ue = new(resources, four_port, next_tag);
    next_tag++;
    ue.fill(rng, kind, noise_low, noise_high);
    return ue;
  endfunction

  // Beats from index `start` of a UE; ch_tag is only read with ch_first, so other beats may carry another
  function automatic void queue_beats(ue_stimulus ue, int start, int count, bit first, bit last, int gap_percent = 0,
                                      bit stray_tags = 1'b0);
    beat_item_t item;
    int index;
    for (int b = 0; b < count; b++) begin
      index = (start + b) % 1024;
      item.data = ue.beat_data(index);
      item.noise = index % 32 == 0 ? ue.beat_noise(index) : 16'(rng.word());
      item.tag = b == 0 || !stray_tags ? ue.tag : 8'(rng.word());
      item.first = first && b == 0;
      item.last = last && b == count - 1;
      item.gap = gap_percent > 0 && rng.chance(gap_percent) ? rng.range(1, 4) : 0;
      beat_queue.push_back(item);
    end
  endfunction

  function automatic void queue_ue(ue_stimulus ue, int gap_percent = 0, bit stray_tags = 1'b0);
    queue_beats(ue, 0, ue.beats(), 1'b1, 1'b1, gap_percent, stray_tags);
  endfunction

  function automatic req_t search_request(logic [7:0] tag, int resources, logic [3:0] four_port, int max_rank,
                                          int coherence, int subset);
    req_t req;
    req.op = OP_SEARCH;
    req.tag = tag;
    req.num_res = 2'(resources - 1);
    req.four_port = four_port;
    req.max_rank = 2'(max_rank - 1);
    req.coherence = 2'(coherence);
    req.subset = 2'(subset);
    req.rank = 2'(rng.word());
    return req;
  endfunction

  function automatic req_t override_request(logic [7:0] tag, int rank);
    req_t req;
    req = random_request(rng);
    req.op = OP_RANK_OVERRIDE;
    req.tag = tag;
    req.rank = 2'(rank - 1);
    return req;
  endfunction

  function automatic void queue_request(req_t req, int gap = 0);
    queue_checked_request(req, CHECK_MODEL, '0, gap);
  endfunction

  function automatic void queue_checked_request(req_t req, int check, rsp_t expect_rsp, int gap = 0);
    request_item_t item;
    item.req = req;
    item.gap = gap;
    item.check = check;
    item.expect_rsp = expect_rsp;
    request_queue.push_back(item);
  endfunction

  // A plain check of one response, beside the model's
  function automatic void expect_status(int index, logic [1:0] status, string what);
    if (index >= response_log.size()) begin
      fail($sformatf("%s: response %0d never came", what, index));
    end else if (response_log[index].status !== status) begin
      fail($sformatf("%s: response %0d has status %0d, expected %0d", what, index, response_log[index].status,
                     status));
    end
  endfunction

  //--------------------------------------------------------------------------------------------------------------------
  // Resets

  function automatic real reset_length();
    return 8.0 * ring_period > 32.0 ? 8.0 * ring_period : 32.0;
  endfunction

  task automatic pulse_reset(int kind, real length = 0.0);
    if (length == 0.0) begin
      length = reset_length();
    end
    #(RESET_SKEW);
    if (kind != RESET_RING) begin
      core_rst_n = 1'b0;
    end
    if (kind != RESET_CORE) begin
      ring_rst_n = 1'b0;
    end
    #(length);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // A reset pulse beside the run, which goes on offering transfers
  int resets_running = 0;

  task automatic start_reset(int kind, real length = 0.0);
    resets_running++;
    fork
      begin
        pulse_reset(kind, length);
        resets_running--;
      end
    join_none
  endtask

  task automatic wait_resets();
    while (resets_running != 0) begin
      @(posedge core_clk);
    end
  endtask

  // Both resets from time zero; transfers may already be offered
  task automatic bench_start(real length = 0.0);
    if (length == 0.0) begin
      length = 10.0 * ring_period;
    end
    #(length + RESET_SKEW);
    $asserton;
    core_rst_n = 1'b1;
    #(0.7 * ring_period);
    ring_rst_n = 1'b1;
    ring_cycles(6);
    if (lanes == 0) begin
      read_lanes();
    end
  endtask

  task automatic read_lanes();
    logic [31:0] value;
    ring_read(REG_CAPABILITY, value);
    lanes = int'(value);
    if (lanes < 2 || lanes > 8) begin
      stop($sformatf("CAPABILITY reads %08h, not 2 to 8 lanes", value));
    end
  endtask

  // Small UEs for runs about framing and pairing: one two-port resource, answered by a short search
  function automatic ue_stimulus small_ue();
    return make_ue(1, 4'h0, CHANNEL_RANDOM, 256, 2048);
  endfunction

  function automatic req_t small_search(logic [7:0] tag);
    return search_request(tag, 1, 4'h0, 1, 0, 0);
  endfunction

  function automatic void expect_statuses(int first, int count, logic [1:0] status, string what);
    for (int index = first; index < first + count; index++) begin
      expect_status(index, status, what);
    end
  endfunction

  //--------------------------------------------------------------------------------------------------------------------
  // Run workload: the search time of one UE, the stream interval and the lane count

  task automatic run_workload();
    ue_stimulus ue;

    bench_start();
    next_tag = 8'(rng.range(0, 255));
    $display("FIGURE lanes %0d", lanes);

    // One UE alone, searched once its covariances are complete
    ue = make_ue(4, 4'hF, CHANNEL_RANDOM, 256, 4096);
    queue_ue(ue);
    wait_beats();
    wait_cov_complete();
    queue_request(search_request(ue.tag, 4, 4'hF, 4, 2, 2));
    wait_responses(1);
    expect_status(0, STATUS_OK, "the single search");
    $display("FIGURE search_cycles %0d", response_cycle[0] - accept_cycle[0]);

    // A stream at full rate, every request queued ahead of its UE
    for (int k = 0; k < 5; k++) begin
      ue = make_ue(4, 4'hF, CHANNEL_RANDOM, 256, 4096);
      queue_request(search_request(ue.tag, 4, 4'hF, 4, 2, 2));
      queue_ue(ue);
    end
    wait_responses(6, 60000);
    expect_statuses(1, 5, STATUS_OK, "a search of the stream");
    for (int k = 2; k <= 5; k++) begin
      $display("stream interval %0d: %0d cycles", k - 1, response_cycle[k] - response_cycle[k - 1]);
    end
    $display("FIGURE stream_cycles %0d", response_cycle[5] - response_cycle[4]);

    expect_quiet(200);
    check_registers("after the workload");
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Run mix: resource counts, port counts, coherence, subsets, ranks, channels, noise and ties

  task automatic run_mix();
    int resource_plan [9];
    channel_kind_t kind_plan [9];
    int copy_plan [9];
    ue_stimulus ue [3];
    req_t req [3];
    int first;
    int index;
    int gap;
    bit stray;
    logic [8:0] setting;

    // Copied resources tie exactly only without alignment, which the last batch turns off
    if (seed % 2 == 1) begin
      resource_plan = '{2, 1, 3, 1, 2, 4, 3, 1, 2};
      kind_plan = '{CHANNEL_RANDOM, CHANNEL_ONE_PORT, CHANNEL_RANDOM, CHANNEL_RANK_ONE, CHANNEL_RANDOM, CHANNEL_RANDOM,
                    CHANNEL_RANDOM, CHANNEL_ZERO, CHANNEL_RANDOM};
      copy_plan = '{0, 0, 0, 0, 0, 0, 2, 0, 1};
    end else begin
      resource_plan = '{1, 2, 2, 3, 1, 2, 1, 4, 2};
      kind_plan = '{CHANNEL_FULL_SCALE, CHANNEL_RANDOM, CHANNEL_RANDOM, CHANNEL_FULL_SCALE, CHANNEL_RANDOM,
                    CHANNEL_ONE_PORT, CHANNEL_RANK_ONE, CHANNEL_RANDOM, CHANNEL_RANDOM};
      copy_plan = '{0, 0, 0, 0, 0, 0, 0, 3, 1};
    end
    gap = seed % 2 == 1 ? 15 : 0;
    stray = seed % 2 == 0;

    bench_start();
    next_tag = 8'(rng.range(0, 255));

    for (int batch = 0; batch < 3; batch++) begin
      // A new configuration between UEs
      if (batch > 0) begin
        setting = 9'(rng.range(0, 511));
        setting[8] = batch == 1;
        if (seed % 2 == 0 && batch == 2) begin
          setting = CONFIG_AT_RESET & 9'h0FF;
        end
        write_config(setting, 23'(rng.word()));
      end

      for (int j = 0; j < 3; j++) begin
        index = batch * 3 + j;
        ue[j] = new(resource_plan[index], 4'(rng.range(0, 15)), next_tag);
        next_tag++;
        if (copy_plan[index] != 0) begin
          ue[j].four_port = {4{ue[j].four_port[0]}};
        end
        if (seed % 2 == 1) begin
          ue[j].fill(rng, kind_plan[index], 128, 8192);
        end else begin
          ue[j].fill(rng, kind_plan[index], 0, 65535);
        end
        for (int r = 1; r <= copy_plan[index]; r++) begin
          ue[j].copy_resource(0, r);
        end
        if (seed % 2 == 0 && index == 2) begin
          ue[j].set_noise(0, 16'h0000);
          ue[j].set_noise(1, 16'hFFFF);
        end
        req[j] = search_request(ue[j].tag, ue[j].resources, ue[j].four_port, (index + seed) % 4 + 1,
                                (index + seed) % 3, (batch + seed) % 3);
      end

      // The first request waits for COV_COMPLETE, the second is queued ahead of its UE, the third follows its UE
      first = response_log.size();
      queue_ue(ue[0], gap, stray);
      wait_beats();
      wait_cov_complete();
      queue_request(req[0]);
      queue_request(req[1]);
      queue_ue(ue[1], gap, stray);
      queue_ue(ue[2], gap, stray);
      wait_beats(40000);
      queue_request(req[2], rng.range(0, 40));
      wait_responses(first + 3, 40000);
      expect_statuses(first, 3, STATUS_OK, "a search of the mix");
      ring_cycles(20);
    end

    expect_quiet(200);
    check_registers("after the mix");
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Run override: rank overrides after searches of different sizes, and their errors

  task automatic run_override();
    ue_stimulus a;
    ue_stimulus b;
    ue_stimulus c;
    ue_stimulus d;
    ue_stimulus e;

    bench_start();
    next_tag = 8'(rng.range(0, 255));

    // Before any search
    queue_request(override_request(8'(rng.word()), 1));
    wait_responses(1);
    expect_status(0, STATUS_ERROR, "an override before any search");

    // A four-resource search, its strongest resource the last
    a = make_ue(4, 4'hF, CHANNEL_RANDOM, 256, 1024);
    for (int r = 0; r < 3; r++) begin
      a.scale_resource(r, 2);
    end
    queue_ue(a);
    queue_request(search_request(a.tag, 4, 4'hF, 4, 0, 0));
    for (int rank = 1; rank <= 4; rank++) begin
      queue_request(override_request(a.tag, rank));
    end
    queue_request(override_request(a.tag + 8'd1, 1));
    wait_responses(7);
    expect_statuses(1, 5, STATUS_OK, "the four-resource search and its overrides");
    expect_status(6, STATUS_ERROR, "an override whose tag is not the last search's");

    // Then a two-resource search: no override may find the older search's resources 2 and 3
    b = make_ue(2, 4'b0001, CHANNEL_RANDOM, 256, 1024);
    b.scale_resource(0, 1);
    b.scale_resource(1, 1);
    queue_ue(b);
    queue_request(search_request(b.tag, 2, 4'b0001, 4, 0, 0));
    for (int rank = 1; rank <= 4; rank++) begin
      queue_request(override_request(b.tag, rank));
    end
    queue_request(override_request(a.tag, 1));
    wait_responses(13);
    expect_statuses(7, 5, STATUS_OK, "the two-resource search and its overrides");
    expect_status(12, STATUS_ERROR, "an override of the older search");
    for (int k = 8; k < 12; k++) begin
      if (response_log[k].sri > 1) begin
        fail($sformatf("an override after a two-resource search chose resource %0d", response_log[k].sri));
      end
    end

    // Searches answered error leave the last completed search as it was
    queue_request(search_request(b.tag + 8'd1, 1, 4'h1, 1, 3, 0));
    queue_request(override_request(b.tag, 2));
    c = make_ue(1, 4'h1, CHANNEL_RANDOM, 256, 1024);
    queue_ue(c);
    queue_request(search_request(c.tag, 2, 4'h3, 2, 2, 2));
    queue_request(override_request(b.tag, 1));
    wait_responses(17);
    expect_status(13, STATUS_ERROR, "a search with a reserved code");
    expect_status(14, STATUS_OK, "an override after a search with a reserved code");
    expect_status(15, STATUS_ERROR, "a search whose resource count differs");
    expect_status(16, STATUS_OK, "an override after a search whose resource count differs");
    if (response_log[14] !== response_log[9] || response_log[16] !== response_log[8]) begin
      fail("a search answered error changed the capacities that the overrides read");
    end

    // Overrides queued right behind their search, on identical two-port resources, which tie exactly only without
    // alignment
    write_config(CONFIG_AT_RESET & 9'h0FF);
    d = make_ue(2, 4'b0000, CHANNEL_RANDOM, 256, 1024);
    d.copy_resource(0, 1);
    queue_request(search_request(d.tag, 2, 4'b0000, 4, 2, 2));
    for (int rank = 1; rank <= 3; rank++) begin
      queue_request(override_request(d.tag, rank));
    end
    queue_ue(d);
    wait_responses(21);
    expect_statuses(17, 3, STATUS_OK, "a search on identical resources and its overrides");
    expect_status(20, STATUS_NO_CANDIDATE, "an override at rank 3 after a two-port search");
    for (int k = 17; k < 20; k++) begin
      if (response_log[k].sri != 0) begin
        fail($sformatf("a tie between identical resources chose resource %0d", response_log[k].sri));
      end
    end

    // Equal capacities across precoders, and a rank the request did not allow
    e = make_ue(1, 4'h1, CHANNEL_ONE_PORT, 256, 1024);
    queue_ue(e);
    queue_request(search_request(e.tag, 1, 4'h1, 2, 2, 2));
    for (int rank = 1; rank <= 3; rank++) begin
      queue_request(override_request(e.tag, rank));
    end
    wait_responses(25);
    expect_statuses(21, 3, STATUS_OK, "a search on one transmit port and its overrides");
    expect_status(24, STATUS_NO_CANDIDATE, "an override at a rank above the search's maximum");

    // A core reset forgets the last search
    pulse_reset(RESET_CORE);
    core_cycles(20);
    queue_request(override_request(e.tag, 1));
    wait_responses(26);
    expect_status(25, STATUS_ERROR, "an override after a core reset");

    override_precoded();

    expect_quiet(200);
    check_registers("after the overrides");
  endtask

  // Overrides after searches on channels sent through one precoder, so that a chosen job is the best of its rank:
  // rank 2 with +j and -j entries on a channel of a few LSBs, where every bit of B reaches the LF values; rank 3 of
  // scale class 12; rank 4 with strongly correlated layers, so that every factor of the LDL is in play; the
  // partially coherent rank 4 of scale class 8; and rank 2 on two nearly parallel ports at high SNR, where the
  // pivots of the LDL cancel to a few LSBs of their operands. Each goes once as resource 0 and once behind a zero
  // two-port resource, whose 9 jobs move it to the other lane parity.
  task automatic override_precoded();
    int ranks [5] = '{2, 3, 4, 4, 2};
    int tpmis [5] = '{15, 4, 3, 1, 0};
    real amplitudes [5][4] = '{'{2.0, 1.5, 0.0, 0.0}, '{300.0, 200.0, 150.0, 0.0}, '{400.0, 250.0, 150.0, 80.0},
                               '{400.0, 250.0, 150.0, 80.0}, '{3000.0, 3000.0, 0.0, 0.0}};
    real correlations [5] = '{0.5, 0.3, 0.6, 0.6, 0.9995};
    real spreads [5] = '{0.3, 20.0, 10.0, 10.0, 0.0};
    int noise_low [5] = '{1, 256, 64, 64, 1};
    int noise_high [5] = '{4, 2048, 512, 512, 2};
    ue_stimulus u;
    precoder_t p;
    rsp_t choice;
    int first;
    int target;
    string what;

    foreach (ranks[c]) begin
      for (int shift = 0; shift < 2; shift++) begin
        what = $sformatf("rank %0d TPMI %0d on resource %0d", ranks[c], tpmis[c], shift);
        target = shift;
        u = make_ue(1 + shift, shift == 1 ? 4'b0010 : 4'b0001, CHANNEL_ZERO, noise_low[c], noise_high[c]);
        p = codebook(1'b1, ranks[c], tpmis[c]);
        u.fill_precoded(rng, target, p.v, ranks[c], amplitudes[c], correlations[c], spreads[c]);
        first = response_log.size();
        queue_ue(u);
        queue_request(search_request(u.tag, 1 + shift, u.four_port, 4, 2, 2));
        for (int rank = 1; rank <= 4; rank++) begin
          queue_request(override_request(u.tag, rank));
        end
        wait_responses(first + 5);
        expect_statuses(first, 5, STATUS_OK, what);

        // The stimulus must still make the intended job the best of its rank
        choice = response_log[first + ranks[c]];
        if (choice.sri != 2'(target) || choice.tpmi != 5'(tpmis[c])) begin
          fail($sformatf("stimulus for %s: the override chose resource %0d TPMI %0d", what, choice.sri, choice.tpmi));
        end
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Run malformed: framing errors, reserved codes, pairing by tag and resource count

  task automatic run_malformed();
    ue_stimulus u;
    ue_stimulus g [4];
    int base;
    logic [31:0] counters;

    bench_start();
    next_tag = 8'(rng.range(0, 255));

    // Reserved codes are answered at once
    queue_request(search_request(8'(rng.word()), 1, 4'h1, 1, 3, 0));
    queue_request(search_request(8'(rng.word()), 1, 4'h1, 1, 0, 3));
    wait_responses(2);
    expect_statuses(0, 2, STATUS_ERROR, "a search with a reserved code");

    // A UE of the wrong length, then a good one
    u = make_ue(2, 4'h3, CHANNEL_RANDOM, 256, 1024);
    queue_beats(u, 0, 300, 1'b1, 1'b1);
    g[0] = small_ue();
    queue_ue(g[0]);
    queue_request(small_search(g[0].tag));
    wait_responses(3);
    expect_status(2, STATUS_OK, "a UE after one of the wrong length");

    // A one-beat UE, a UE cut short by ch_first, then a good one
    u = small_ue();
    queue_beats(u, 0, 1, 1'b1, 1'b1);
    u = make_ue(2, 4'h2, CHANNEL_RANDOM, 256, 1024);
    queue_beats(u, 0, 400, 1'b1, 1'b0);
    g[0] = small_ue();
    queue_ue(g[0]);
    queue_request(small_search(g[0].tag));
    wait_responses(4);
    expect_status(3, STATUS_OK, "a UE that cut another short");
    check_registers("after the first framing errors");

    // Over 1,024 beats without ch_last, stray beats without ch_first, then a good UE
    u = make_ue(4, 4'hF, CHANNEL_RANDOM, 256, 1024);
    queue_beats(u, 0, 1030, 1'b1, 1'b1);
    queue_beats(u, 7, 20, 1'b0, 1'b1);
    g[0] = small_ue();
    queue_ue(g[0]);
    queue_request(small_search(g[0].tag));
    wait_responses(5);
    expect_status(4, STATUS_OK, "a UE after one without ch_last");

    // A UE whose request was lost is dropped by the next request, which then takes its own UE
    g[0] = small_ue();
    g[1] = small_ue();
    queue_ue(g[0]);
    queue_ue(g[1]);
    queue_request(small_search(g[1].tag));
    wait_responses(6);
    expect_status(5, STATUS_OK, "a request whose UE came after a lost one");

    // A request older than the oldest UE is answered error, and the UE waits for its own
    g[0] = small_ue();
    queue_ue(g[0]);
    queue_request(small_search(g[0].tag - 8'd1));
    queue_request(small_search(g[0].tag));
    wait_responses(8);
    expect_status(6, STATUS_ERROR, "a request older than the UE");
    expect_status(7, STATUS_OK, "the UE's own request after an older one");

    // Resource counts that differ, both ways
    u = make_ue(2, 4'h3, CHANNEL_RANDOM, 256, 1024);
    queue_ue(u);
    queue_request(search_request(u.tag, 1, 4'h3, 1, 0, 0));
    u = small_ue();
    queue_ue(u);
    queue_request(search_request(u.tag, 4, 4'hF, 1, 0, 0));
    wait_responses(10);
    expect_statuses(8, 2, STATUS_ERROR, "a search whose resource count differs from the UE's");

    // A reserved code with a UE waiting leaves the UE for the next request
    g[0] = small_ue();
    queue_ue(g[0]);
    wait_beats();
    queue_request(search_request(g[0].tag, 1, 4'h0, 1, 0, 3));
    queue_request(small_search(g[0].tag));
    wait_responses(12);
    expect_status(10, STATUS_ERROR, "a reserved code with a UE waiting");
    expect_status(11, STATUS_OK, "the request after a reserved code");

    // Tags across the wrap: the UE of tag 255 is lost, and only its own request fails
    next_tag = 8'd254;
    for (int k = 0; k < 4; k++) begin
      g[k] = small_ue();
      queue_request(small_search(g[k].tag));
      if (k == 1) begin
        queue_beats(g[k], 0, 200, 1'b1, 1'b1);
      end else begin
        queue_ue(g[k]);
      end
    end
    wait_responses(16);
    expect_status(12, STATUS_OK, "tag 254");
    expect_status(13, STATUS_ERROR, "tag 255, whose UE was lost");
    expect_statuses(14, 2, STATUS_OK, "tags 0 and 1, after the lost UE");

    // Beats after a core reset are discarded until ch_first; the queued request goes with the reset
    u = make_ue(2, 4'h3, CHANNEL_RANDOM, 256, 1024);
    queue_request(search_request(u.tag, 2, 4'h3, 1, 0, 0));
    queue_ue(u);
    wait_requests();
    wait_beats_taken(beats_taken + 200);
    pulse_reset(RESET_CORE);
    wait_beats();
    g[0] = small_ue();
    queue_ue(g[0]);
    queue_request(small_search(g[0].tag));
    wait_responses(17);
    expect_status(16, STATUS_OK, "a UE after a core reset in the middle of another");

    drop_sweep(10, 8);

    // The framing and request error counters saturate
    u = small_ue();
    for (int k = 0; k < 260; k++) begin
      queue_beats(u, 0, 1, 1'b1, 1'b1);
      queue_request(search_request(8'(k), 1, 4'h0, 1, 3, 3));
    end
    wait_beats();
    wait_responses(277);
    ring_cycles(40);
    ring_read(REG_ERROR_COUNT, counters);
    if (counters[7:0] !== 8'd255 || counters[23:16] !== 8'd255) begin
      fail($sformatf("ERROR_COUNT reads %08h after 260 framing and request errors", counters));
    end

    expect_quiet(200);
    check_registers("after the malformed UEs");
  endtask

  // The rising edge of ch_ready that ends the pass of the last UE taken
  task automatic wait_ch_ready_rise(output longint cycle);
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (ch_ready !== 1'b0 && waited < 8);
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        stop("ch_ready never rose after a UE");
      end
    end while (ch_ready !== 1'b1);
    cycle = core_cycle;
  endtask

  // A resource-count mismatch drops its UE, in each cycle from `ahead` cycles before the end of the UE's pass
  // to `behind` cycles after it. Whether the drop or the last covariance write comes first, the covariance-store
  // slot must come free for the next UE. The end of the pass is taken from ch_ready, which rises with it.
  task automatic drop_sweep(int ahead, int behind);
    ue_stimulus u;
    longint taken;
    longint rise;
    longint pass_cycles;
    longint target;
    int first;
    int count;

    first = response_log.size();
    u = small_ue();
    queue_ue(u);
    wait_beats();
    taken = last_beat_cycle[$];
    wait_ch_ready_rise(rise);
    pass_cycles = rise - taken;
    queue_request(small_search(u.tag));
    wait_responses(first + 1);

    count = 0;
    for (int offset = -ahead; offset <= behind; offset++) begin
      u = small_ue();
      queue_ue(u);
      wait_beats();
      taken = last_beat_cycle[$];
      target = taken + pass_cycles + longint'(offset);
      while (core_cycle < target - 2) begin
        @(negedge core_clk);
      end
      @(posedge core_clk);
      #(core_period / 4.0);
      queue_request(search_request(u.tag, 2, 4'h3, 1, 0, 0));
      wait_requests(10);
      if (accept_cycle[$] != target) begin
        fail($sformatf("stimulus: the drop meant for cycle %0d after ch_last was taken at cycle %0d",
                       pass_cycles + offset, accept_cycle[$] - taken));
      end
      count++;
    end

    u = small_ue();
    queue_ue(u);
    queue_request(small_search(u.tag));
    wait_responses(first + count + 2);
    expect_status(first, STATUS_OK, "the UE that timed the pass");
    expect_statuses(first + 1, count, STATUS_ERROR, "a resource-count mismatch at the end of the pass");
    expect_status(first + count + 1, STATUS_OK, "a UE after the drops");
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Run noise: the second UE's ingest and pass during the first UE's search, with other noise

  task automatic run_noise();
    ue_stimulus a;
    ue_stimulus b;

    bench_start();
    next_tag = 8'(rng.range(0, 255));
    a = make_ue(4, 4'hF, CHANNEL_RANDOM, 16, 128);
    b = make_ue(3, 4'h7, CHANNEL_RANDOM, 8192, 65535);
    queue_request(search_request(a.tag, 4, 4'hF, 4, 2, 2));
    queue_request(search_request(b.tag, 3, 4'h7, 4, 2, 2));
    queue_ue(a);
    queue_ue(b);
    wait_responses(2, 40000);
    expect_statuses(0, 2, STATUS_OK, "a search of the noise stream");
    if (first_beat_cycle.size() < 2 || first_beat_cycle[1] >= response_cycle[0]) begin
      fail("the second UE's ingest did not start during the first UE's search");
    end

    expect_quiet(200);
    check_registers("after the noise stream");
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Run back_to_back: ch_valid held high across ch_last, requests queued ahead

  task automatic run_back_to_back();
    ue_stimulus ue [4];
    int resource_plan [4] = '{1, 1, 2, 1};

    bench_start();
    next_tag = 8'(rng.range(0, 255));
    for (int k = 0; k < 4; k++) begin
      ue[k] = make_ue(resource_plan[k], 4'(rng.range(0, 15)), CHANNEL_RANDOM, 256, 4096);
      queue_request(search_request(ue[k].tag, ue[k].resources, ue[k].four_port, 4, 2, 2));
    end
    for (int k = 0; k < 4; k++) begin
      queue_ue(ue[k]);
    end
    wait_responses(4, 40000);
    expect_statuses(0, 4, STATUS_OK, "a search of the back-to-back UEs");
    for (int k = 1; k < 4; k++) begin
      if (first_beat_cycle[k] < last_beat_cycle[k - 1] + 2) begin
        fail($sformatf("UE %0d's first beat was taken %0d cycle(s) after the last beat of UE %0d", k,
                       first_beat_cycle[k] - last_beat_cycle[k - 1], k - 1));
      end
    end

    expect_quiet(200);
    check_registers("after the back-to-back UEs");

    waiting_pair_status();
  endtask

  // Two UEs complete before either request comes, so the second waits behind the first. Once the first has been
  // answered, the search of the second runs with no complete UE left waiting, and STATUS must say so in its middle.
  task automatic waiting_pair_status();
    ue_stimulus a;
    ue_stimulus b;
    logic [31:0] status;
    int first;

    first = response_log.size();
    a = small_ue();
    b = make_ue(1, 4'h1, CHANNEL_RANDOM, 256, 4096);
    queue_ue(a);
    queue_ue(b);
    wait_beats(40000);
    core_cycles(20);
    queue_request(small_search(a.tag));
    queue_request(search_request(b.tag, 1, 4'h1, 4, 2, 2));
    wait_responses(first + 1);

    // The second search is taken at once and waits for its pass, so STATUS is read once ch_ready shows the pass
    // done and its last covariances have had time to reach the store
    while (ch_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    core_cycles(100);
    ring_cycles(40);
    ring_read(REG_STATUS, status);
    if (response_log.size() != first + 1) begin
      stop("the search of the second UE ended before STATUS was read in its middle");
    end
    if (status[2:1] !== 2'b10) begin
      fail($sformatf("STATUS reads %08h in the middle of a search with no complete UE waiting", status));
    end
    wait_responses(first + 2);
    expect_statuses(first, 2, STATUS_OK, "a search of two UEs that waited for their requests");

    expect_quiet(200);
    check_registers("after two UEs that waited for their requests");
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Run resets: each reset alone and both together, in mid-traffic, at the minimum length

  task automatic wait_search_busy();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
      if (polls > 400) begin
        stop("SEARCH_BUSY never came");
      end
    end while (!status[2]);
  endtask

  function automatic void ring_reads(logic [7:0] address, int count);
    for (int k = 0; k < count; k++) begin
      void'(ring_push(packet(2'd0, ring_id, address, rng.word())));
    end
  endfunction

  task automatic run_resets();
    ue_stimulus u;
    ue_stimulus g;

    bench_start();
    next_tag = 8'(rng.range(0, 255));
    write_config(9'h1A3);

    // Core reset in the middle of a UE whose request is queued; the rest of its beats follow the release
    u = make_ue(2, 4'h3, CHANNEL_RANDOM, 256, 2048);
    queue_request(search_request(u.tag, 2, 4'h3, 2, 1, 1));
    queue_ue(u);
    wait_requests();
    wait_beats_taken(beats_taken + 300);
    pulse_reset(RESET_CORE);
    g = make_ue(2, 4'h3, CHANNEL_RANDOM, 256, 2048);
    queue_ue(g);
    queue_request(search_request(g.tag, 2, 4'h3, 2, 1, 1));
    wait_responses(1);
    expect_status(0, STATUS_OK, "a UE after a core reset in the middle of another");
    check_registers("after a core reset during an ingest");

    // Core reset during a search; a request and a UE offered before the release are taken right after it
    u = make_ue(2, 4'h3, CHANNEL_RANDOM, 256, 2048);
    queue_ue(u);
    queue_request(search_request(u.tag, 2, 4'h3, 4, 2, 2));
    wait_beats();
    wait_search_busy();
    core_cycles(600);
    if (response_log.size() != 1) begin
      stop("the search ended before the core reset meant for its middle");
    end
    start_reset(RESET_CORE);
    core_cycles(10);
    queue_request(override_request(u.tag, 1));
    g = make_ue(2, 4'h3, CHANNEL_RANDOM, 256, 2048);
    queue_ue(g);
    queue_request(search_request(g.tag, 2, 4'h3, 4, 2, 2));
    wait_resets();
    wait_responses(3);
    expect_status(1, STATUS_ERROR, "an override right after a core reset");
    expect_status(2, STATUS_OK, "a UE offered across the release of a core reset");
    check_registers("after a core reset during a search");

    // Ring reset during a search, with ring reads before, during and right after it. The search starts after the
    // pass, since the reset takes CONFIG back to its defaults and a pass would follow them from its next resource.
    u = make_ue(2, 4'h3, CHANNEL_RANDOM, 256, 2048);
    queue_ue(u);
    wait_beats();
    wait_cov_complete();
    queue_request(search_request(u.tag, 2, 4'h3, 4, 2, 2));
    wait_search_busy();
    ring_reads(REG_STATUS, 40);
    ring_cycles(12);
    if (response_log.size() != 3) begin
      stop("the search ended before the ring reset meant for its middle");
    end
    pulse_reset(RESET_RING);
    wait_responses(4);
    expect_status(3, STATUS_OK, "a search through a ring reset");
    ring_wait(ring_sequence - 1);
    check_registers("after a ring reset during a search");

    // Ring reset during an ingest: the UE's pass takes the defaults that the core pulls
    write_config(9'h0C5);
    u = make_ue(2, 4'h3, CHANNEL_RANDOM, 256, 2048);
    queue_ue(u);
    wait_beats_taken(beats_taken + 40);
    pulse_reset(RESET_RING);
    queue_request(search_request(u.tag, 2, 4'h3, 2, 1, 2));
    wait_responses(5);
    expect_status(4, STATUS_OK, "a UE through a ring reset");
    check_registers("after a ring reset during an ingest");

    // Both resets in the middle of a UE, with every port offered a transfer across the release
    write_config(9'h1F7);
    u = make_ue(2, 4'h3, CHANNEL_RANDOM, 256, 2048);
    queue_request(search_request(u.tag, 2, 4'h3, 2, 1, 2));
    queue_ue(u);
    wait_beats_taken(beats_taken + 200);
    ring_reads(REG_CONFIG, 30);
    start_reset(RESET_BOTH);
    core_cycles(10);
    g = make_ue(2, 4'h3, CHANNEL_RANDOM, 256, 2048);
    queue_ue(g);
    queue_request(search_request(g.tag, 2, 4'h3, 2, 1, 2));
    wait_resets();
    wait_responses(6);
    expect_status(5, STATUS_OK, "a UE offered across the release of both resets");
    check_registers("after both resets");

    // A long core reset: the ring reports CORE_IN_RESET and the rest of the snapshot as 0
    start_reset(RESET_CORE, 60.0 * ring_period);
    ring_cycles(40);
    expect_register(REG_STATUS, 32'h1, "during a core reset");
    for (int address = 3; address < 12; address++) begin
      expect_register(8'(address), '0, "during a core reset");
    end
    wait_resets();
    core_cycles(20);

    expect_quiet(200);
    check_registers("after a long core reset");

    test_mode_search();
    test_mode_resets();
  endtask

  // A search in test mode, where the SRAM chip enables are off: none of its capacity words reaches the store, so
  // overrides of its tag find the words of the search before it. Its own answer rests on broadcast reads that the
  // covariance store does not carry out, so only its tag and status are checked. The model takes the store as
  // written, and the test mode resets that follow bring it back in step.
  task automatic test_mode_search();
    ue_stimulus a;
    ue_stimulus b;
    rsp_t kept [4];
    rsp_t expected;
    int first;

    // Rank 1 and non-coherent only, so that only words 0 to 3 are valid
    first = response_log.size();
    a = make_ue(1, 4'h1, CHANNEL_RANDOM, 256, 2048);
    queue_ue(a);
    queue_request(search_request(a.tag, 1, 4'h1, 1, 0, 0));
    for (int rank = 1; rank <= 4; rank++) begin
      queue_request(override_request(a.tag, rank));
    end
    wait_responses(first + 5);
    expect_statuses(first, 2, STATUS_OK, "the search before a search in test mode, and its rank 1 override");
    expect_statuses(first + 2, 3, STATUS_NO_CANDIDATE, "an override at rank 2 to 4 after a rank 1 search");
    for (int k = 0; k < 4; k++) begin
      kept[k] = response_log[first + 1 + k];
    end

    // The whole codebook of two four-port resources, with the pass done before test mode
    b = make_ue(2, 4'h3, CHANNEL_RANDOM, 256, 2048);
    queue_ue(b);
    wait_beats();
    wait_cov_complete();
    core_cycles(20);
    test_mode = 1'b1;
    core_cycles(4);
    queue_checked_request(search_request(b.tag, 2, 4'h3, 4, 2, 2), CHECK_STATUS, '0);
    wait_responses(first + 6);
    core_cycles(4);
    test_mode = 1'b0;
    core_cycles(4);

    for (int rank = 1; rank <= 4; rank++) begin
      expected = kept[rank - 1];
      expected.tag = b.tag;
      queue_checked_request(override_request(b.tag, rank), CHECK_BENCH, expected);
    end
    wait_responses(first + 10);
    expect_quiet(200);
  endtask

  // Both resets in test mode, with the block at rest after a search. The synchronizers are bypassed there, so the
  // ready registers fall at the first core edge, and the core forgets the search as it would in operation.
  task automatic test_mode_resets();
    ue_stimulus u;
    int first;

    first = response_log.size();
    u = small_ue();
    queue_ue(u);
    queue_request(small_search(u.tag));
    wait_responses(first + 1);
    expect_status(first, STATUS_OK, "the search before a reset in test mode");
    core_cycles(20);
    if (ch_ready !== 1'b1 || sch_req_ready !== 1'b1) begin
      stop("the ports are not ready before a reset in test mode");
    end

    test_mode = 1'b1;
    core_cycles(4);
    #(RESET_SKEW);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    if (ch_ready !== 1'b0 || sch_req_ready !== 1'b0) begin
      fail($sformatf("ch_ready %b and sch_req_ready %b one edge after a core reset in test mode", ch_ready,
                     sch_req_ready));
    end
    #(reset_length());
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // The synchronizers fill with the released reset before test mode ends
    ring_cycles(6);
    test_mode = 1'b0;
    core_cycles(20);

    queue_request(override_request(u.tag, 1));
    wait_responses(first + 2);
    expect_status(first + 1, STATUS_ERROR, "an override after a reset in test mode");
    u = small_ue();
    queue_ue(u);
    queue_request(small_search(u.tag));
    wait_responses(first + 3);
    expect_status(first + 2, STATUS_OK, "a search after a reset in test mode");

    expect_quiet(200);
    check_registers("after the resets in test mode");
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Run reset_sweep: a reset in each cycle of a configuration pull and of a status read

  task automatic sweep_config_pull(int kind, int count, real step);
    logic [8:0] settings [4] = '{9'h0A3, 9'h131, 9'h0F4, 9'h167};
    logic [8:0] setting;
    ue_stimulus ue;
    int serial;
    int first;
    string what;

    for (int k = 0; k < count; k++) begin
      what = $sformatf("after reset %0d of kind %0d in a configuration pull", k, kind);
      setting = settings[k % 4];
      @(posedge ring_clk);
      serial = ring_push(packet(2'd1, ring_id, REG_CONFIG, {23'(rng.word()), setting}));
      model.set_config(config_of(setting));

      // The write reaches the node one ring cycle after it is queued; the reset follows it by k steps
      #(ring_period + k * step);
      pulse_reset(kind);
      ring_wait(serial);
      ring_cycles(40);
      expect_register(REG_CONFIG, model.read_reg(REG_CONFIG), what);

      // The core's copy shows in the loop's final phase and slope
      ue = make_ue(2, 4'h3, CHANNEL_RANDOM, 256, 2048);
      first = response_log.size();
      queue_ue(ue);
      wait_beats();
      wait_cov_complete();
      ring_cycles(30);
      expect_register(REG_ALIGN_R0 + 8'd1, model.read_reg(REG_ALIGN_R0 + 8'd1), what);
      queue_request(search_request(ue.tag, 2, 4'h3, 1, 0, 0));
      wait_responses(first + 1);
      expect_status(first, STATUS_OK, what);
    end
  endtask

  task automatic sweep_status_read(int kind, int count, real step);
    ue_stimulus ue;
    logic [31:0] status_before;
    logic [31:0] count_before;
    logic [31:0] value;
    logic [7:0] address;
    int first;
    int last;
    bit newer_seen;
    string what;

    for (int k = 0; k < count; k++) begin
      what = $sformatf("in reset %0d of kind %0d during status reads", k, kind);

      // Counters and flags that a core reset clears
      if (kind == RESET_CORE || k == 0) begin
        ue = make_ue(1, 4'h1, CHANNEL_RANDOM, 256, 2048);
        queue_ue(ue);
        wait_beats();
        wait_cov_complete();
      end
      ring_cycles(30);
      status_before = model.read_reg(REG_STATUS);
      count_before = model.read_reg(REG_UE_COUNT);
      expect_register(REG_STATUS, status_before, what);
      expect_register(REG_UE_COUNT, count_before, what);

      // Reads on every ring cycle, with the reset k steps into them
      first = ring_sequence;
      for (int n = 0; n < 48; n++) begin
        last = ring_push(packet(2'd0, ring_id, n % 2 == 0 ? REG_STATUS : REG_UE_COUNT, rng.word()));
      end
      #(4.0 * ring_period + k * step);
      pulse_reset(kind);
      ring_wait(last);
      ring_cycles(40);
      expect_register(REG_STATUS, model.read_reg(REG_STATUS), what);
      expect_register(REG_UE_COUNT, model.read_reg(REG_UE_COUNT), what);

      // Each read gave a value the block held at that time, and none older than one already seen
      newer_seen = 1'b0;
      for (int n = first; n <= last; n++) begin
        if (ring_dropped_of[n]) begin
          continue;
        end
        value = ring_data_of[n];
        address = (n - first) % 2 == 0 ? REG_STATUS : REG_UE_COUNT;
        if (value === (address == REG_STATUS ? status_before : count_before)) begin
          if (newer_seen && kind == RESET_CORE) begin
            fail($sformatf("register %02h reads %08h again after the core reset was seen, %s", address, value, what));
          end
        end else if (value === '0 || (address == REG_STATUS && value === 32'h1)) begin
          newer_seen = 1'b1;
        end else begin
          fail($sformatf("register %02h reads %08h, %s", address, value, what));
        end
      end
    end
  endtask

  task automatic run_reset_sweep();
    int count;
    count = steps > 0 ? steps : 8;
    bench_start();
    next_tag = 8'(rng.range(0, 255));
    sweep_config_pull(RESET_CORE, count, 4.1);
    sweep_config_pull(RESET_RING, count, ring_period + 0.37);
    sweep_config_pull(RESET_BOTH, (count + 1) / 2, 2.0 * ring_period + 0.37);
    sweep_status_read(RESET_CORE, count, 4.1);
    sweep_status_read(RESET_RING, count, ring_period + 0.37);
    expect_quiet(200);
    check_registers("after the reset sweep");
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Run reset_start: from a random state, both resets at the minimum length with transfers waiting on every port

  task automatic run_reset_start();
    ue_stimulus ue;
    int kinds [3] = '{RESET_CORE, RESET_RING, RESET_BOTH};

    next_tag = 8'(rng.range(0, 255));
    ue = make_ue(1, 4'h1, CHANNEL_RANDOM, 256, 2048);
    queue_ue(ue);
    queue_request(search_request(ue.tag, 1, 4'h1, 4, 2, 2));
    ring_reads(REG_CONFIG, 24);
    bench_start(reset_length());
    wait_responses(1);
    expect_status(0, STATUS_OK, "the first UE after a start from a random state");
    check_registers("after a start from a random state");

    // Each reset with a transfer waiting on every port when it ends
    foreach (kinds[k]) begin
      start_reset(kinds[k]);
      core_cycles(8);
      ue = make_ue(1, 4'h1, CHANNEL_RANDOM, 256, 2048);
      queue_ue(ue);
      queue_request(search_request(ue.tag, 1, 4'h1, 4, 2, 2));
      for (int n = 0; n < 16; n++) begin
        void'(ring_push(packet(2'd0, ring_id, REG_CONFIG, rng.word()), 0, 1'b1, 32'(CONFIG_AT_RESET)));
      end
      wait_resets();
      wait_responses(k + 2);
      expect_status(k + 1, STATUS_OK, "a UE waiting when a reset ended");
    end

    expect_quiet(200);
    check_registers("after the resets from a random start");
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Run ring: every register, writes and read-back, and packets for other nodes

  function automatic logic [5:0] other_node();
    logic [5:0] node;
    node = 6'(rng.word());
    return node == ring_id ? ~node : node;
  endfunction

  // Random packets. This node's reads are checked, those of the snapshot only with the block at rest, when the
  // flood may also write CONFIG.
  function automatic logic [8:0] ring_flood(int count, bit at_rest, logic [8:0] setting);
    logic [1:0] command;
    logic [5:0] node;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    int gap;

    for (int k = 0; k < count; k++) begin
      command = 2'(rng.range(0, 3));
      if (!at_rest && command == 2'd1) begin
        command = 2'd0;
      end
      node = rng.chance(50) ? ring_id : other_node();
      address = rng.chance(80) ? 8'(rng.range(0, 11)) : 8'(rng.word());
      data = rng.word();
      gap = rng.chance(70) ? 0 : rng.range(1, 3);
      expected = address == REG_CONFIG ? 32'(setting) : (address < 8'd12 ? model.read_reg(address) : '0);
      if (address == REG_CAPABILITY) begin
        expected = 32'(lanes);
      end
      void'(ring_push(packet(command, node, address, data), gap,
                      at_rest || address < REG_STATUS || address >= 8'd12, expected));
      if (node == ring_id && command == 2'd1 && address == REG_CONFIG) begin
        setting = data[8:0];
      end
    end
    return setting;
  endfunction

  task automatic run_ring();
    logic [31:0] values [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FEAC, 32'h0000_0155};
    logic [7:0] read_only [14] = '{8'h00, 8'h02, 8'h03, 8'h04, 8'h05, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h06, 8'h07, 8'h0C,
                                   8'h3F, 8'hFF};
    logic [8:0] setting;
    ue_stimulus ue;

    bench_start();
    next_tag = 8'(rng.range(0, 255));
    check_registers("after reset");

    // CONFIG write and read-back; bits above 8 read 0
    foreach (values[k]) begin
      ring_write(REG_CONFIG, values[k]);
      expect_register(REG_CONFIG, values[k] & 32'h1FF, "after a write");
      model.set_config(config_of(values[k][8:0]));
    end

    // Writes to read-only and unknown registers are acknowledged and change nothing
    foreach (read_only[k]) begin
      ring_write(read_only[k], rng.word());
    end
    check_registers("after writes to read-only registers");

    // A flood of packets for this node and others, responses and acknowledges among them
    setting = ring_flood(400, 1'b1, values[3][8:0]);
    ring_wait(ring_sequence - 1);
    model.set_config(config_of(setting));
    ring_cycles(40);
    check_registers("after the flood");

    // Packets while the core works on a UE with another configuration
    write_config(9'h0D6);
    ue = make_ue(2, 4'h3, CHANNEL_RANDOM, 256, 2048);
    queue_request(search_request(ue.tag, 2, 4'h3, 2, 1, 1));
    queue_ue(ue);
    while (response_log.size() == 0) begin
      void'(ring_flood(20, 1'b0, 9'h0D6));
      ring_wait(ring_sequence - 1);
      if (core_cycle > 200000) begin
        stop("the search under ring traffic never answered");
      end
    end
    expect_status(0, STATUS_OK, "a search under ring traffic");

    expect_quiet(200);
    check_registers("after a UE under ring traffic");
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Run align: the alignment loop on correlations of chosen value, under several loop settings

  // Correlations whose angle turns on one bit of x in the last CORDIC stage: y enters the last iteration at 0 or
  // -1, and x after iteration 9 lies within 32 of a step of its shift by 10, so an error of 32 in x there flips the
  // sign of y. Found with the CORDIC of the specification.
  localparam int CORNER_COUNT = 24;
  localparam int CORNER_X [CORNER_COUNT] = '{
    -3742, 71291, -113298, 34952, -3392, 71200, -123224, 99139, -765, -22887, -42259, -79809,
    -72526, 12537, -107892, -3271, -63522, -130066, 34482, 49011, 104928, 105785, 91964, -10194
  };
  localparam int CORNER_Y [CORNER_COUNT] = '{
    -6455, -19759, 31165, 125154, -50876, 26125, -30042, -102220, 2366, 104457, -54573, 99401,
    126840, -42333, -63098, 20886, 43674, 51503, -4711, 24336, -122181, -114763, 39567, 2718
  };

  // Edges of the angle and of the block normalization: zero, the negative real axis, both axes at the largest
  // correlation that needs no shift, and the diagonals
  localparam int EDGE_COUNT = 10;
  localparam int EDGE_X [EDGE_COUNT] = '{0, -1, 0, 1, -131068, 131068, -131068, 0, 65536, -65536};
  localparam int EDGE_Y [EDGE_COUNT] = '{0, 0, -1, -1, 0, -131068, 131068, 131068, 65535, -1};

  // The reference carries (1, 0) on transmit port 0 of receive ports 0 to 7 and nothing else, so the correlation
  // of resource k is the sum of its own samples there
  function automatic void set_correlation(ue_stimulus u, int r, int g, int re, int im);
    for (int rx = 0; rx < 8; rx++) begin
      u.set_sample(r, g, rx, 0, re / 8 + (rx == 0 ? re % 8 : 0), im / 8 + (rx == 0 ? im % 8 : 0));
    end
  endfunction

  function automatic void clear_reference(ue_stimulus u, int g);
    for (int rx = 0; rx < 32; rx++) begin
      for (int t = 0; t < 4; t++) begin
        u.set_sample(0, g, rx, t, rx < 8 && t == 0 ? 1 : 0, 0);
      end
    end
  endfunction

  task automatic run_align();
    logic [8:0] settings [5] = '{9'h152, 9'h100, 9'h131, 9'h1FF, 9'h0F0};
    ue_stimulus u;
    int first;
    int pick;
    string what;

    bench_start();
    next_tag = 8'(rng.range(0, 255));

    foreach (settings[n]) begin
      what = $sformatf("with CONFIG %03h", settings[n]);
      write_config(settings[n], 23'(rng.word()));
      u = make_ue(4, 4'hF, CHANNEL_RANDOM, 256, 2048);

      // Groups 3 and 4 keep random channels, group 3 with full-scale reference samples, so that both need the
      // block normalization
      for (int g = 0; g < 8; g++) begin
        if (g == 3) begin
          for (int rx = 0; rx < 8; rx++) begin
            u.sample[0][g][rx][0] = rng.word();
          end
        end else if (g != 4) begin
          clear_reference(u, g);
        end
      end
      for (int r = 1; r < 4; r++) begin
        pick = 3 * n + r - 1;
        for (int g = 0; g < 3; g++) begin
          set_correlation(u, r, g, EDGE_X[(pick + 5 * g) % EDGE_COUNT], EDGE_Y[(pick + 5 * g) % EDGE_COUNT]);
        end
        set_correlation(u, r, 5, rng.range(-131068, 131068), rng.range(-131068, 131068));
        set_correlation(u, r, 6, CORNER_X[(pick + 15) % CORNER_COUNT], CORNER_Y[(pick + 15) % CORNER_COUNT]);
        set_correlation(u, r, 7, CORNER_X[pick], CORNER_Y[pick]);
      end

      first = response_log.size();
      queue_ue(u);
      wait_beats();
      wait_cov_complete();
      ring_cycles(30);
      for (int r = 1; r < 4; r++) begin
        expect_register(REG_ALIGN_R0 + 8'(r), model.read_reg(REG_ALIGN_R0 + 8'(r)), what);
      end
      queue_request(search_request(u.tag, 4, 4'hF, 1, 0, 0));
      wait_responses(first + 1);
      expect_status(first, STATUS_OK, what);
    end

    expect_quiet(200);
    check_registers("after the alignment corners");
  endtask

  //--------------------------------------------------------------------------------------------------------------------
  // Run selection, clocks and watchdog

  function automatic longint unsigned name_hash(string name);
    longint unsigned hash;
    hash = 64'd1469598103934665603;
    for (int k = 0; k < name.len(); k++) begin
      hash = (hash ^ longint'(name[k])) * 64'd1099511628211;
    end
    return hash;
  endfunction

  initial begin
    // From a random start, no state means anything until the first reset has acted: the design's assertions
    // stay off until then
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("period_ns=%f", core_period));

    // The ring clock is off 4.0 ns by under 1% where a run crosses between the clocks most
    case (test_name)
      "resets", "reset_sweep": ring_period = 4.026;
      "ring": ring_period = 3.974;
      default: ring_period = 4.0;
    endcase
    case (test_name)
      "ring": ring_id = 6'h2A;
      "reset_start": ring_id = 6'h3F;
      "malformed": ring_id = 6'h00;
      default: ring_id = 6'h15;
    endcase
    case (test_name)
      "workload": watchdog_us = 400.0;
      "reset_sweep": watchdog_us = 600.0;
      default: watchdog_us = 300.0;
    endcase
    void'($value$plusargs("ring_ns=%f", ring_period));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));

    rng = new(name_hash(test_name) ^ longint'(seed));
    junk = new(name_hash(test_name) + longint'(seed) + 1);
    model = new(0);

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(ring_period / 2.0);
          ring_clk = 1'b0;
          #(ring_period / 2.0);
        end
      end
      begin
        #(watchdog_us * 1000.0);
        stop($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
      end
    join_none

    case (test_name)
      "workload", "mix", "override", "malformed", "noise", "back_to_back", "resets", "reset_sweep", "reset_start",
      "ring", "align": run_started = 1'b1;
      default: stop($sformatf("no run is named %s", test_name));
    endcase
  end

  // Each run in a process of its own, which keeps the simulator's build of any one process small

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      finish_bench();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "mix") begin
      run_mix();
      finish_bench();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "override") begin
      run_override();
      finish_bench();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "malformed") begin
      run_malformed();
      finish_bench();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "noise") begin
      run_noise();
      finish_bench();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "back_to_back") begin
      run_back_to_back();
      finish_bench();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      finish_bench();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_sweep") begin
      run_reset_sweep();
      finish_bench();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_start") begin
      run_reset_start();
      finish_bench();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ring") begin
      run_ring();
      finish_bench();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "align") begin
      run_align();
      finish_bench();
    end
  end

endmodule
