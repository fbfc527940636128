// Unit testbench of the search sequencer with the scheduler port, the capacity store and the covariance store.
// The channel ingest, the pass and the lanes are behavioural stand-ins. The pass writes entries that carry the
// UE's serial number, so a lane that is broadcast another UE's covariance notices, and each lane returns a
// capacity from a hash of the serial and its job. Expected responses, jobs and capacity words come from the
// reference model's codebook and allowed-set rule, with the pairing rules of the interface page.
// Runs: +test=basic, pairing, override, ties, mix, stream, wait, reset, race, workload. With +bad=response the
// reference misstates one capacity on purpose, and the run is expected to fail on that response.

`timescale 1ns / 1ps

module ctrl_tb;

  import srs_model_pkg::*;

  parameter int LANES = 6;

  localparam int LANE_LATENCY = 150;
  localparam int RESET_CYCLES = 40;

  // Clock and reset
  real  period_ns = 0.952;
  logic clk = 1'b0;
  logic reset_in_n = 1'b0;
  logic rst_n;
  logic rst_early_n;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Synchronized reset as the reset synchronizer gives it, from known values: the early reset for the ready
  // register after two stages and the logic's reset one stage later
  logic [2:0] reset_stages = 3'b000;

  always @(posedge clk) reset_stages <= {reset_stages[1:0], reset_in_n};

  assign rst_early_n = reset_stages[1];
  assign rst_n = reset_stages[2];

  // Scheduler pins
  logic        sch_req_valid = 1'b0;
  logic        sch_req_ready;
  req_t        sch_req = '0;
  logic        sch_rsp_valid;
  logic [7:0]  sch_rsp_tag;
  logic [1:0]  sch_rsp_status;
  logic [1:0]  sch_rsp_sri;
  logic [4:0]  sch_rsp_tpmi;
  logic [1:0]  sch_rsp_rank;
  logic [19:0] sch_rsp_capacity;

  // Port to sequencer
  logic        req_valid;
  logic        req_pop;
  logic        req_op;
  logic [7:0]  req_tag;
  logic [1:0]  req_num_res;
  logic [3:0]  req_four_port;
  logic [1:0]  req_max_rank;
  logic [1:0]  req_coherence;
  logic [1:0]  req_subset;
  logic [1:0]  req_rank;
  logic        rsp_valid;
  logic [7:0]  rsp_tag;
  logic [1:0]  rsp_status;
  logic [1:0]  rsp_sri;
  logic [4:0]  rsp_tpmi;
  logic [1:0]  rsp_rank;
  logic [19:0] rsp_capacity;

  // Stand-in ingest and pass
  logic        ue_valid = 1'b0;
  logic [7:0]  ue_tag = '0;
  logic [1:0]  ue_num_res = '0;
  logic        framing_error = 1'b0;
  logic [3:0]  res_free;
  logic        res_start = 1'b0;
  logic        res_done = 1'b0;
  logic [1:0]  res_index = '0;
  logic        wr_valid = 1'b0;
  logic        wr_ready;
  logic [8:0]  wr_entry = '0;
  logic [63:0] wr_data = '0;

  // Covariance store, lanes and capacity store
  logic                cs_rd_en;
  logic [6:0]          cs_rd_addr;
  logic                cs_bc_valid;
  logic [191:0]        cs_bc_data;
  logic                lane_bc_valid;
  logic [6:0]          lane_bc_addr;
  logic [191:0]        lane_bc_data;
  logic [LANES-1:0]    job_valid;
  logic [1:0]          job_res;
  logic [1:0]          job_layers;
  logic [2:0]          job_scale;
  logic [47:0]         job_v;
  logic [LANES-1:0]    lane_res_valid = '0;
  logic [20*LANES-1:0] lane_res_capacity = '0;
  logic                cap_req;
  logic                cap_we;
  logic [7:0]          cap_addr;
  logic [31:0]         cap_wdata;
  logic                cap_rd_valid;
  logic [31:0]         cap_rd_data;
  logic [3:0]          status_flags;
  logic [15:0]         ue_count;
  logic [23:0]         error_count;
  logic [15:0]         response_count;

  sched_port u_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_early_n       (rst_early_n),
    .sch_req_valid     (sch_req_valid),
    .sch_req_ready     (sch_req_ready),
    .sch_req_op        (sch_req.op),
    .sch_req_tag       (sch_req.tag),
    .sch_req_num_res   (sch_req.num_res),
    .sch_req_four_port (sch_req.four_port),
    .sch_req_max_rank  (sch_req.max_rank),
    .sch_req_coherence (sch_req.coherence),
    .sch_req_subset    (sch_req.subset),
    .sch_req_rank      (sch_req.rank),
    .sch_rsp_valid     (sch_rsp_valid),
    .sch_rsp_tag       (sch_rsp_tag),
    .sch_rsp_status    (sch_rsp_status),
    .sch_rsp_sri       (sch_rsp_sri),
    .sch_rsp_tpmi      (sch_rsp_tpmi),
    .sch_rsp_rank      (sch_rsp_rank),
    .sch_rsp_capacity  (sch_rsp_capacity),
    .req_valid         (req_valid),
    .req_pop           (req_pop),
    .req_op            (req_op),
    .req_tag           (req_tag),
    .req_num_res       (req_num_res),
    .req_four_port     (req_four_port),
    .req_max_rank      (req_max_rank),
    .req_coherence     (req_coherence),
    .req_subset        (req_subset),
    .req_rank          (req_rank),
    .rsp_valid         (rsp_valid),
    .rsp_tag           (rsp_tag),
    .rsp_status        (rsp_status),
    .rsp_sri           (rsp_sri),
    .rsp_tpmi          (rsp_tpmi),
    .rsp_rank          (rsp_rank),
    .rsp_capacity      (rsp_capacity)
  );

  search_seq #(.LANES(LANES)) u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .req_valid      (req_valid),
    .req_pop        (req_pop),
    .req_op         (req_op),
    .req_tag        (req_tag),
    .req_num_res    (req_num_res),
    .req_four_port  (req_four_port),
    .req_max_rank   (req_max_rank),
    .req_coherence  (req_coherence),
    .req_subset     (req_subset),
    .req_rank       (req_rank),
    .rsp_valid      (rsp_valid),
    .rsp_tag        (rsp_tag),
    .rsp_status     (rsp_status),
    .rsp_sri        (rsp_sri),
    .rsp_tpmi       (rsp_tpmi),
    .rsp_rank       (rsp_rank),
    .rsp_capacity   (rsp_capacity),
    .ue_valid       (ue_valid),
    .ue_tag         (ue_tag),
    .ue_num_res     (ue_num_res),
    .framing_error  (framing_error),
    .res_free       (res_free),
    .res_start      (res_start),
    .res_done       (res_done),
    .res_index      (res_index),
    .cs_rd_en       (cs_rd_en),
    .cs_rd_addr     (cs_rd_addr),
    .cs_bc_valid    (cs_bc_valid),
    .cs_bc_data     (cs_bc_data),
    .lane_bc_valid  (lane_bc_valid),
    .lane_bc_addr   (lane_bc_addr),
    .lane_bc_data   (lane_bc_data),
    .job_valid      (job_valid),
    .job_res        (job_res),
    .job_layers     (job_layers),
    .job_scale      (job_scale),
    .job_v          (job_v),
    .res_valid      (lane_res_valid),
    .res_capacity   (lane_res_capacity),
    .cap_req        (cap_req),
    .cap_we         (cap_we),
    .cap_addr       (cap_addr),
    .cap_wdata      (cap_wdata),
    .cap_rd_valid   (cap_rd_valid),
    .cap_rd_data    (cap_rd_data),
    .status_flags   (status_flags),
    .ue_count       (ue_count),
    .error_count    (error_count),
    .response_count (response_count)
  );

  cap_store u_cap (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .req       (cap_req),
    .we        (cap_we),
    .addr      (cap_addr),
    .wdata     (cap_wdata),
    .rd_valid  (cap_rd_valid),
    .rd_data   (cap_rd_data)
  );

  cov_store u_cov (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_entry  (wr_entry),
    .wr_data   (wr_data),
    .rd_en     (cs_rd_en),
    .rd_addr   (cs_rd_addr),
    .bc_valid  (cs_bc_valid),
    .bc_data   (cs_bc_data)
  );

  // Error reporting
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $error("%0t cycle %0d: %s", $time, cycle, text);
  endfunction

  // Capacity of a job as the lanes return it: a hash of the UE's serial and the job, or few values for ties
  int serial_mode [int];

  function automatic logic [19:0] job_hash(int serial, int resource, int layers, logic [47:0] v, logic [2:0] scale);
    logic [31:0] h;
    h = 32'(serial) * 32'h9E3779B1;
    h = h ^ (32'(resource) * 32'h85EBCA77) ^ (32'(layers) * 32'hC2B2AE3D) ^ v[31:0] ^ {v[47:32], 16'd0} ^
        (32'(scale) * 32'h27D4EB2F);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    case (serial_mode.exists(serial) ? serial_mode[serial] : 0)
      1: return 20'(h % 3);
      2: return 20'd777;
      default: return h[19:0];
    endcase
  endfunction

  // Covariance entry as the stand-in pass writes it
  function automatic logic [63:0] entry_word(int serial, int resource, int group, int element);
    return {16'(serial), 2'(resource), 3'(group), 4'(element), 39'(serial * 1009 + element * 31 + group * 7)};
  endfunction

  // Reference of the pairing rules, the search and the rank override
  typedef struct {
    int         serial;
    logic [7:0] tag;
    int         resources;
  } ue_t;

  typedef struct {
    int          lane;
    logic [1:0]  resource;
    logic [1:0]  layers;
    logic [2:0]  scale;
    logic [47:0] v;
  } job_t;

  typedef struct {
    rsp_t        rsp;
    bit          search_ok;
    logic [31:0] words [CAPACITY_WORDS];
  } expect_t;

  ue_t         ref_ues [$];
  req_t        ref_requests [$];
  expect_t     ref_expected [$];
  job_t        ref_jobs [$];
  bit          ref_cap_valid;
  logic [7:0]  ref_last_tag;
  logic [31:0] ref_words [CAPACITY_WORDS];
  int          ref_ue_count;
  int          ref_framing;
  int          ref_pairing;
  int          ref_request_errors;
  int          ref_responses;

  function automatic void ref_reset();
    ref_ues.delete();
    ref_requests.delete();
    ref_expected.delete();
    ref_jobs.delete();
    ref_cap_valid = 0;
    ref_last_tag = '0;
    ref_ue_count = 0;
    ref_framing = 0;
    ref_pairing = 0;
    ref_request_errors = 0;
    ref_responses = 0;
  endfunction

  function automatic void ref_respond(logic [7:0] tag, logic [1:0] status, int sri, int tpmi, int layers,
                                      logic [19:0] capacity, bit search_ok);
    expect_t e;
    e.rsp = '0;
    e.rsp.tag = tag;
    e.rsp.status = status;
    if (status == STATUS_OK) begin
      e.rsp.sri = 2'(sri);
      e.rsp.tpmi = 5'(tpmi);
      e.rsp.rank = 2'(layers);
      e.rsp.capacity = capacity;
    end
    e.search_ok = search_ok;
    e.words = ref_words;
    if (status == STATUS_ERROR && ref_request_errors < 255) begin
      ref_request_errors++;
    end
    ref_responses++;
    ref_expected.push_back(e);
  endfunction

  function automatic void ref_search(req_t req, ue_t ue);
    precoder_t p;
    logic [19:0] capacity;
    bit found;
    int best_sri;
    int best_tpmi;
    int best_layers;
    logic [19:0] best_capacity;
    job_t job;
    int count;
    foreach (ref_words[i]) begin
      ref_words[i] = '0;
    end
    found = 0;
    best_sri = 0;
    best_tpmi = 0;
    best_layers = 0;
    best_capacity = '0;
    count = 0;
    for (int r = 0; r < ue.resources; r++) begin
      for (int rank = 1; rank <= 4; rank++) begin
        for (int tpmi = 0; tpmi < codebook_size(req.four_port[r], rank); tpmi++) begin
          if (!job_allowed(req.four_port[r], rank, tpmi, req.max_rank, req.coherence, req.subset)) begin
            continue;
          end
          p = codebook(req.four_port[r], rank, tpmi);
          job.lane = count % LANES;
          job.resource = 2'(r);
          job.layers = 2'(rank - 1);
          job.scale = scale_code(int'(p.scale));
          job.v = p.v;
          ref_jobs.push_back(job);
          count++;
          capacity = job_hash(ue.serial, r, rank - 1, p.v, job.scale);
          ref_words[capacity_word_index(r, rank, tpmi)] = {1'b1, 11'd0, capacity};
          if (!found || capacity > best_capacity) begin
            found = 1;
            best_sri = r;
            best_tpmi = tpmi;
            best_layers = rank - 1;
            best_capacity = capacity;
          end
        end
      end
    end
    ref_cap_valid = 1;
    ref_last_tag = req.tag;
    ref_respond(req.tag, STATUS_OK, best_sri, best_tpmi, best_layers, best_capacity, 1);
  endfunction

  function automatic void ref_override(req_t req);
    bit found;
    int best_sri;
    int best_tpmi;
    logic [19:0] best_capacity;
    logic [31:0] word;
    int rank;
    if (!ref_cap_valid || req.tag != ref_last_tag) begin
      ref_respond(req.tag, STATUS_ERROR, 0, 0, 0, '0, 0);
      return;
    end
    rank = int'(req.rank) + 1;
    found = 0;
    best_sri = 0;
    best_tpmi = 0;
    best_capacity = '0;
    for (int r = 0; r < 4; r++) begin
      for (int tpmi = 0; tpmi < codebook_size(1'b1, rank); tpmi++) begin
        word = ref_words[capacity_word_index(r, rank, tpmi)];
        if (word[31] && (!found || word[19:0] > best_capacity)) begin
          found = 1;
          best_sri = r;
          best_tpmi = tpmi;
          best_capacity = word[19:0];
        end
      end
    end
    if (found) begin
      ref_respond(req.tag, STATUS_OK, best_sri, best_tpmi, int'(req.rank), best_capacity, 0);
    end else begin
      ref_respond(req.tag, STATUS_NO_CANDIDATE, 0, 0, 0, '0, 0);
    end
  endfunction

  function automatic void ref_serve();
    req_t req;
    logic [7:0] distance;
    while (ref_requests.size() > 0) begin
      req = ref_requests[0];
      if (req.op == OP_RANK_OVERRIDE) begin
        ref_override(req);
        void'(ref_requests.pop_front());
        continue;
      end
      if (req.coherence == 2'd3 || req.subset == 2'd3) begin
        ref_respond(req.tag, STATUS_ERROR, 0, 0, 0, '0, 0);
        void'(ref_requests.pop_front());
        continue;
      end
      if (ref_ues.size() == 0) begin
        return;
      end
      distance = req.tag - ref_ues[0].tag;
      if (distance == 8'd0) begin
        if (int'(req.num_res) + 1 == ref_ues[0].resources) begin
          ref_search(req, ref_ues[0]);
        end else begin
          ref_respond(req.tag, STATUS_ERROR, 0, 0, 0, '0, 0);
          if (ref_pairing < 255) begin
            ref_pairing++;
          end
        end
        void'(ref_ues.pop_front());
        void'(ref_requests.pop_front());
      end else if (distance < 8'd128) begin
        if (ref_pairing < 255) begin
          ref_pairing++;
        end
        void'(ref_ues.pop_front());
      end else begin
        ref_respond(req.tag, STATUS_ERROR, 0, 0, 0, '0, 0);
        void'(ref_requests.pop_front());
      end
    end
  endfunction

  // Scheduler driver: requests go out in order, back to back when gap is 0
  req_t        send_queue [$];
  int          request_gap = 0;
  int          gap_left = 0;
  longint      last_accept_cycle;
  int          accepted = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sch_req_valid <= 1'b0;
      gap_left = 0;
    end else begin
      if (sch_req_valid && sch_req_ready) begin
        ref_requests.push_back(sch_req);
        ref_serve();
        last_accept_cycle = cycle;
        accepted++;
        gap_left = request_gap;
      end
      if (!sch_req_valid || sch_req_ready) begin
        if (gap_left > 0) begin
          gap_left--;
          sch_req_valid <= 1'b0;
        end else if (send_queue.size() > 0) begin
          sch_req <= send_queue.pop_front();
          sch_req_valid <= 1'b1;
        end else begin
          sch_req_valid <= 1'b0;
        end
      end
    end
  end

  // No request is taken while the logic behind the port is in reset, once the reset has acted
  always @(posedge clk) begin
    if (cycle > 1 && !rst_n && sch_req_ready) begin
      fail("sch_req_ready high while the sequencer is in reset");
    end
  end

  // Ingest stand-in: a UE completes once the pass has begun the last resource of the one before
  typedef struct {
    logic [7:0] tag;
    int         resources;
    int         delay;
    int         mode;
  } ue_plan_t;

  ue_plan_t    ue_queue [$];
  int          next_serial = 1;
  int          ue_delay_left = 0;
  longint      last_ue_cycle = 0;
  bit          store_busy = 0;
  int          framing_requests = 0;

  typedef struct {
    int serial;
    int resources;
  } pass_job_t;

  pass_job_t   pass_queue [$];

  always @(posedge clk) begin
    ue_valid <= 1'b0;
    framing_error <= 1'b0;
    if (!rst_n) begin
      ue_delay_left = 0;
    end else begin
      if (framing_requests > 0) begin
        framing_error <= 1'b1;
        framing_requests--;
        if (ref_framing < 255) begin
          ref_framing++;
        end
      end else if (ue_queue.size() > 0 && !store_busy) begin
        if (ue_delay_left < ue_queue[0].delay) begin
          ue_delay_left++;
        end else begin
          ue_plan_t plan;
          ue_t ue;
          pass_job_t job;
          plan = ue_queue.pop_front();
          ue_delay_left = 0;
          last_ue_cycle = cycle;
          ue_valid <= 1'b1;
          ue_tag <= plan.tag;
          ue_num_res <= 2'(plan.resources - 1);
          serial_mode[next_serial] = plan.mode;
          ue.serial = next_serial;
          ue.tag = plan.tag;
          ue.resources = plan.resources;
          job.serial = next_serial;
          job.resources = plan.resources;
          pass_queue.push_back(job);
          next_serial++;
          store_busy = 1;
          ref_ue_count++;
          ref_ues.push_back(ue);
          ref_serve();
        end
      end
    end
  end

  // Pass stand-in: for each resource, wait for the slot, then write its 80 entries with a gap after each group
  int          pass_group_gap = 4;
  bit          pass_active = 0;
  bit          pass_waiting = 0;
  pass_job_t   pass_job;
  int          pass_resource;
  int          pass_entry;
  int          pass_gap_left;
  bit          pass_written [int][4];

  always @(posedge clk) begin
    res_start <= 1'b0;
    res_done <= 1'b0;
    if (!rst_n) begin
      wr_valid <= 1'b0;
      pass_active = 0;
      pass_waiting = 0;
      pass_queue.delete();
      store_busy = 0;
    end else begin
      if (wr_valid && wr_ready) begin
        pass_entry++;
        pass_gap_left = (pass_entry % 10 == 0) ? pass_group_gap : 0;
        wr_valid <= 1'b0;
      end
      if (!pass_active && pass_queue.size() > 0) begin
        pass_job = pass_queue.pop_front();
        pass_active = 1;
        pass_waiting = 1;
        pass_resource = 0;
      end else if (pass_active && pass_waiting) begin
        if (res_free[pass_resource]) begin
          res_start <= 1'b1;
          res_index <= 2'(pass_resource);
          pass_waiting = 0;
          pass_entry = 0;
          pass_gap_left = 1;
          if (pass_resource == pass_job.resources - 1) begin
            store_busy = 0;
          end
        end
      end else if (pass_active) begin
        if (pass_entry == 80) begin
          if (!wr_valid) begin
            res_done <= 1'b1;
            res_index <= 2'(pass_resource);
            pass_written[pass_job.serial][pass_resource] = 1;
            pass_resource++;
            pass_waiting = 1;
            if (pass_resource == pass_job.resources) begin
              pass_active = 0;
              pass_waiting = 0;
            end
          end
        end else if (pass_gap_left > 0) begin
          pass_gap_left--;
        end else if (!wr_valid || wr_ready) begin
          wr_valid <= 1'b1;
          wr_entry <= 9'(pass_resource * 80 + pass_entry);
          wr_data <= entry_word(pass_job.serial, pass_resource, pass_entry / 10, pass_entry % 10);
        end
      end
    end
  end

  // Lane stand-ins: take the job, collect the 10 entries of each group in order, answer LANE_LATENCY later.
  // Each lane keeps its pending results in a small ring buffer.
  localparam int PENDING = 8;

  bit          lane_busy [LANES];
  logic [1:0]  lane_resource [LANES];
  logic [1:0]  lane_layers [LANES];
  logic [2:0]  lane_scale [LANES];
  logic [47:0] lane_v [LANES];
  int          lane_group [LANES];
  logic [9:0]  lane_elements [LANES];
  int          lane_serial [LANES];
  longint      lane_group_cycle [LANES];
  longint      result_due [LANES][PENDING];
  logic [19:0] result_capacity [LANES][PENDING];
  int          result_head [LANES];
  int          result_count [LANES];
  int          lane_latency = LANE_LATENCY;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_res_valid <= '0;
      for (int i = 0; i < LANES; i++) begin
        lane_busy[i] = 0;
        result_head[i] = 0;
        result_count[i] = 0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        // Job
        if (job_valid[i]) begin
          if (lane_busy[i]) begin
            fail($sformatf("lane %0d dealt a job before its last job's group 7 arrived", i));
          end
          lane_busy[i] = 1;
          lane_resource[i] = job_res;
          lane_layers[i] = job_layers;
          lane_scale[i] = job_scale;
          lane_v[i] = job_v;
          lane_group[i] = 0;
          lane_elements[i] = '0;
          lane_serial[i] = -1;
        end

        // Broadcast
        if (lane_bc_valid && lane_busy[i]) begin
          for (int way = 0; way < 3; way++) begin
            int entry;
            int resource;
            int group;
            int element;
            logic [63:0] word;
            entry = 3 * int'(lane_bc_addr) + way;
            resource = entry / 80;
            group = (entry % 80) / 10;
            element = entry % 10;
            word = lane_bc_data[64 * way +: 64];
            // Elements 2 to 7 share no word with another group, so one of them from any other group means that
            // the lane missed a group or was broadcast a group before it was dealt the job
            if (entry < 320 && resource == int'(lane_resource[i])) begin
              if (group != lane_group[i]) begin
                if (element >= 2 && element <= 7) begin
                  fail($sformatf("lane %0d expected group %0d of resource %0d and was broadcast group %0d", i,
                                 lane_group[i], resource, group));
                end
              end else begin
                if (lane_serial[i] < 0) begin
                  lane_serial[i] = int'(word[63:48]);
                end
                if (word != entry_word(lane_serial[i], resource, group, element)) begin
                  fail($sformatf("lane %0d: entry %0d holds UE serial %0d, expected %0d", i, entry,
                                 int'(word[63:48]), lane_serial[i]));
                end
                lane_elements[i][element] = 1'b1;
              end
            end
          end
          if (lane_elements[i] == '1) begin
            if (lane_group[i] > 0 && cycle - lane_group_cycle[i] != 16) begin
              fail($sformatf("lane %0d: groups %0d apart within a round", i, cycle - lane_group_cycle[i]));
            end
            lane_group_cycle[i] = cycle;
            lane_elements[i] = '0;
            lane_group[i]++;
            if (lane_group[i] == 8) begin
              int slot;
              slot = (result_head[i] + result_count[i]) % PENDING;
              result_due[i][slot] = cycle + lane_latency;
              result_capacity[i][slot] = job_hash(lane_serial[i], int'(lane_resource[i]), int'(lane_layers[i]),
                                                  lane_v[i], lane_scale[i]);
              result_count[i]++;
              lane_busy[i] = 0;
            end
          end
        end

        // Result
        if (result_count[i] > 0 && result_due[i][result_head[i]] <= cycle) begin
          lane_res_valid[i] <= 1'b1;
          lane_res_capacity[20 * i +: 20] <= result_capacity[i][result_head[i]];
          result_head[i] = (result_head[i] + 1) % PENDING;
          result_count[i]--;
        end else begin
          lane_res_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Job monitor: the dealt jobs against the reference's job list, in lane order, one a cycle within a round
  longint last_deal_cycle = 0;
  int     jobs_dealt = 0;

  always @(posedge clk) begin
    if (rst_n && job_valid != '0) begin
      if (!$onehot(job_valid)) begin
        fail("more than one lane dealt in a cycle");
      end else if (ref_jobs.size() == 0) begin
        fail("job dealt that the reference does not expect");
      end else begin
        job_t expected;
        int lane;
        expected = ref_jobs.pop_front();
        lane = $clog2(job_valid);
        if (lane != expected.lane || job_res != expected.resource || job_layers != expected.layers ||
            job_scale != expected.scale || job_v != expected.v) begin
          fail($sformatf("job on lane %0d res %0d layers %0d scale %0d v %012h, expected lane %0d res %0d layers %0d scale %0d v %012h",
                         lane, job_res, job_layers, job_scale, job_v, expected.lane, expected.resource,
                         expected.layers, expected.scale, expected.v));
        end
        if (lane != 0 && cycle != last_deal_cycle + 1) begin
          fail("jobs of one round not dealt on consecutive cycles");
        end
        last_deal_cycle = cycle;
        jobs_dealt++;
      end
    end
  end

  // Response monitor, with the capacity words of each completed search
  bit     bad_response = 0;
  int     responses_seen = 0;
  longint last_response_cycle = 0;
  longint response_interval = 0;
  bit     busy_seen = 0;

  always @(posedge clk) begin
    if (rst_n && status_flags[2]) begin
      busy_seen = 1;
    end
    if (rst_n && sch_rsp_valid) begin
      rsp_t got;
      got = '{tag: sch_rsp_tag, status: sch_rsp_status, sri: sch_rsp_sri, tpmi: sch_rsp_tpmi, rank: sch_rsp_rank,
              capacity: sch_rsp_capacity};
      if (ref_expected.size() == 0) begin
        fail($sformatf("unexpected response %p", got));
      end else begin
        expect_t expected;
        expected = ref_expected.pop_front();
        if (bad_response && expected.search_ok) begin
          expected.rsp.capacity[0] = !expected.rsp.capacity[0];
        end
        if (got != expected.rsp) begin
          fail($sformatf("response %p, expected %p", got, expected.rsp));
        end
        if (expected.search_ok) begin
          if (!busy_seen) begin
            fail("SEARCH_BUSY never rose during a search");
          end
          for (int w = 0; w < CAPACITY_WORDS; w++) begin
            if (u_cap.u_sram.u_macro.mem[w] !== expected.words[w]) begin
              fail($sformatf("capacity word %0d is %08h, expected %08h", w, u_cap.u_sram.u_macro.mem[w],
                             expected.words[w]));
            end
          end
        end
      end
      busy_seen = 0;
      response_interval = cycle - last_response_cycle;
      last_response_cycle = cycle;
      responses_seen++;
    end
  end

  // Test helpers
  function automatic req_t search_request(logic [7:0] tag, int resources, logic [3:0] four_port, int max_rank,
                                          int coherence, int subset);
    req_t r;
    r = '0;
    r.op = OP_SEARCH;
    r.tag = tag;
    r.num_res = 2'(resources - 1);
    r.four_port = four_port;
    r.max_rank = 2'(max_rank);
    r.coherence = 2'(coherence);
    r.subset = 2'(subset);
    return r;
  endfunction

  function automatic req_t override_request(logic [7:0] tag, int rank);
    req_t r;
    r = '0;
    r.op = OP_RANK_OVERRIDE;
    r.tag = tag;
    r.rank = 2'(rank - 1);
    return r;
  endfunction

  function automatic void add_ue(logic [7:0] tag, int resources, int delay, int mode);
    ue_plan_t p;
    p.tag = tag;
    p.resources = resources;
    p.delay = delay;
    p.mode = mode;
    ue_queue.push_back(p);
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Until everything sent has been answered and the block is at rest; limits are for 6 lanes
  task automatic drain(int limit);
    int waited;
    waited = 0;
    limit = limit * 8 / LANES;
    while ((send_queue.size() > 0 || sch_req_valid || ue_queue.size() > 0 || ref_expected.size() > 0 ||
            ref_requests.size() > 0 || pass_active || pass_queue.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    if (waited >= limit) begin
      fail($sformatf("not at rest after %0d cycles: %0d responses outstanding, %0d requests waiting", limit,
                     ref_expected.size(), ref_requests.size()));
    end
  endtask

  task automatic check_counters();
    logic [23:0] errors_expected;
    logic        cov_complete;
    errors_expected = {8'(ref_request_errors), 8'(ref_pairing), 8'(ref_framing)};
    if (ue_count != 16'(ref_ue_count)) begin
      fail($sformatf("ue_count %0d, expected %0d", ue_count, ref_ue_count));
    end
    if (error_count != errors_expected) begin
      fail($sformatf("error_count %06h, expected %06h", error_count, errors_expected));
    end
    if (response_count != 16'(ref_responses)) begin
      fail($sformatf("response_count %0d, expected %0d", response_count, ref_responses));
    end
    cov_complete = 0;
    if (ref_ues.size() > 0) begin
      cov_complete = 1;
      for (int r = 0; r < ref_ues[0].resources; r++) begin
        if (!pass_written[ref_ues[0].serial][r]) begin
          cov_complete = 0;
        end
      end
    end
    if (status_flags != {ref_cap_valid, 1'b0, cov_complete, 1'b0}) begin
      fail($sformatf("status flags %04b, expected %04b", status_flags, {ref_cap_valid, 1'b0, cov_complete, 1'b0}));
    end
    if (jobs_dealt > 0 && ref_jobs.size() != 0) begin
      fail($sformatf("%0d expected jobs never dealt", ref_jobs.size()));
    end
  endtask

  task automatic core_reset();
    reset_in_n <= 1'b0;
    wait_cycles(RESET_CYCLES);
    reset_in_n <= 1'b1;
    @(posedge rst_n);
    ref_reset();
    send_queue.delete();
    ue_queue.delete();
  endtask

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  function automatic req_t random_search(logic [7:0] tag, int resources);
    return search_request(tag, resources, 4'($urandom), random_range(0, 3), random_range(0, 2), random_range(0, 2));
  endfunction

  // Tests

  // One four-resource, four-port UE with the full codebook
  task automatic test_basic();
    add_ue(8'd10, 4, 0, 0);
    send_queue.push_back(search_request(8'd10, 4, 4'hF, 3, 2, 2));
    drain(20000);
    send_queue.push_back(override_request(8'd10, 2));
    send_queue.push_back(override_request(8'd10, 4));
    drain(2000);
  endtask

  // Reserved codes, resource-count mismatch, lost UEs and lost requests, tags across the wrap
  task automatic test_pairing();
    req_t r;
    r = search_request(8'd1, 1, 4'hF, 0, 3, 2);
    send_queue.push_back(r);
    r = search_request(8'd1, 1, 4'hF, 0, 2, 3);
    send_queue.push_back(r);
    drain(500);
    add_ue(8'd250, 2, 0, 0);
    send_queue.push_back(search_request(8'd250, 3, 4'h3, 1, 2, 2));
    drain(5000);
    add_ue(8'd252, 1, 0, 0);
    add_ue(8'd253, 1, 0, 0);
    send_queue.push_back(search_request(8'd253, 1, 4'h1, 3, 1, 2));
    drain(5000);
    add_ue(8'd2, 1, 0, 0);
    send_queue.push_back(search_request(8'd254, 1, 4'h0, 1, 2, 1));
    send_queue.push_back(search_request(8'd255, 1, 4'h0, 1, 2, 1));
    send_queue.push_back(search_request(8'd2, 1, 4'h0, 1, 2, 1));
    drain(5000);
    send_queue.push_back(search_request(8'd3, 2, 4'h3, 3, 2, 2));
    wait_cycles(300);
    add_ue(8'd3, 2, 50, 0);
    drain(10000);
    add_ue(8'd4, 1, 0, 0);
    add_ue(8'd5, 1, 0, 0);
    send_queue.push_back(search_request(8'd9, 1, 4'h1, 0, 0, 0));
    add_ue(8'd9, 1, 0, 0);
    drain(10000);
    framing_requests = 3;
    wait_cycles(10);
  endtask

  // Rank override: before any search, after a 4-resource search and then a 2-resource one, wrong tag, no candidate
  task automatic test_override();
    send_queue.push_back(override_request(8'd0, 1));
    drain(500);
    add_ue(8'd20, 4, 0, 0);
    send_queue.push_back(search_request(8'd20, 4, 4'hF, 3, 2, 2));
    send_queue.push_back(override_request(8'd20, 1));
    send_queue.push_back(override_request(8'd20, 3));
    drain(20000);
    add_ue(8'd21, 2, 0, 0);
    send_queue.push_back(search_request(8'd21, 2, 4'h2, 1, 1, 2));
    for (int rank = 1; rank <= 4; rank++) begin
      send_queue.push_back(override_request(8'd21, rank));
    end
    send_queue.push_back(override_request(8'd20, 1));
    drain(20000);
    add_ue(8'd22, 3, 0, 1);
    send_queue.push_back(search_request(8'd22, 3, 4'h5, 0, 0, 2));
    for (int rank = 1; rank <= 4; rank++) begin
      send_queue.push_back(override_request(8'd22, rank));
    end
    drain(20000);
  endtask

  // Equal capacities: the earlier job keeps the place, across lanes of one round and across rounds
  task automatic test_ties();
    add_ue(8'd30, 4, 0, 2);
    send_queue.push_back(search_request(8'd30, 4, 4'hF, 3, 2, 2));
    send_queue.push_back(override_request(8'd30, 2));
    add_ue(8'd31, 3, 0, 1);
    send_queue.push_back(search_request(8'd31, 3, 4'h6, 2, 1, 2));
    send_queue.push_back(override_request(8'd31, 1));
    drain(40000);
  endtask

  // Random configurations, queued requests, random pass pacing and request gaps
  task automatic test_mix();
    logic [7:0] tag;
    int resources;
    tag = 8'($urandom);
    for (int n = 0; n < 14; n++) begin
      resources = random_range(1, 4);
      pass_group_gap = random_range(0, 40);
      request_gap = random_range(0, 3);
      add_ue(tag, resources, random_range(0, 300), random_range(0, 2));
      send_queue.push_back(random_search(tag, resources));
      if ($urandom_range(3) == 0) begin
        send_queue.push_back(override_request(tag, random_range(1, 4)));
      end
      tag++;
    end
    drain(200000);
  endtask

  // A stream of full four-resource UEs at the pass's pace with requests queued ahead
  task automatic test_stream();
    pass_group_gap = 90;
    for (int n = 0; n < 4; n++) begin
      add_ue(8'(40 + n), 4, 0, 0);
      send_queue.push_back(search_request(8'(40 + n), 4, 4'hF, 3, 2, 2));
    end
    drain(60000);
    $display("stream interval %0d cycles, %0d lane-cycles", response_interval, response_interval * LANES);
    if (response_interval * LANES > 33400) begin
      fail($sformatf("stream interval %0d cycles is over the bound", response_interval));
    end
  endtask

  // The search begins before the pass has written the UE, so its rounds must wait for each resource
  task automatic test_wait();
    pass_group_gap = 200;
    add_ue(8'd60, 4, 0, 0);
    send_queue.push_back(search_request(8'd60, 4, 4'hF, 3, 2, 2));
    pass_group_gap = 200;
    add_ue(8'd61, 3, 0, 0);
    send_queue.push_back(search_request(8'd61, 3, 4'h5, 1, 1, 2));
    drain(60000);
  endtask

  // Core reset in mid-search, with UEs and requests queued, then a request offered as the reset ends
  task automatic test_reset();
    add_ue(8'd70, 4, 0, 0);
    add_ue(8'd71, 2, 0, 0);
    send_queue.push_back(search_request(8'd70, 4, 4'hF, 3, 2, 2));
    send_queue.push_back(search_request(8'd71, 2, 4'h3, 1, 2, 2));
    send_queue.push_back(override_request(8'd70, 1));
    wait_cycles(1500);
    core_reset();
    check_counters();
    send_queue.push_back(override_request(8'd70, 1));
    add_ue(8'd72, 1, 0, 0);
    send_queue.push_back(search_request(8'd72, 1, 4'h1, 3, 2, 2));
    drain(10000);
    check_counters();
    add_ue(8'd73, 2, 0, 0);
    send_queue.push_back(search_request(8'd73, 2, 4'h3, 1, 2, 2));
    wait_cycles(200);
    core_reset();
    add_ue(8'd74, 1, 0, 0);
    send_queue.push_back(search_request(8'd74, 1, 4'h1, 0, 0, 0));
    drain(10000);
  endtask

  // A UE dropped by pairing in every cycle around the end of its pass, so that the drop meets the pass's last
  // write of the slot; the slot must come free either way, or the next UE's pass never starts
  task automatic test_race();
    logic [7:0] tag;
    longint completed;
    tag = 8'd100;
    pass_group_gap = 0;
    for (int delay = 60; delay < 130; delay++) begin
      add_ue(tag, 1, 0, 0);
      while (ue_queue.size() > 0) begin
        @(posedge clk);
      end
      completed = last_ue_cycle;
      while (cycle < completed + delay) begin
        @(posedge clk);
      end
      send_queue.push_back(search_request(tag + 8'd1, 1, 4'h1, 0, 0, 0));
      add_ue(tag + 8'd1, 1, 0, 0);
      drain(5000);
      tag = tag + 8'd2;
    end
  endtask

  // Search time of one isolated UE, requested once its covariances are complete
  task automatic test_workload();
    longint accept;
    longint search_cycles;
    add_ue(8'd80, 4, 0, 0);
    while (!status_flags[1]) begin
      @(posedge clk);
    end
    send_queue.push_back(search_request(8'd80, 4, 4'hF, 3, 2, 2));
    while (accepted == 0) begin
      @(posedge clk);
    end
    accept = last_accept_cycle;
    while (responses_seen == 0) begin
      @(posedge clk);
    end
    search_cycles = last_response_cycle - accept;
    $display("search %0d cycles from acceptance to response, %0d lane-cycles", search_cycles, search_cycles * LANES);
    if (search_cycles * LANES > 33400) begin
      fail($sformatf("search time %0d cycles is over the bound", search_cycles));
    end
    drain(1000);
  endtask

  // Codebook and allowed set of the sequencer against the reference model
  task automatic check_codebook();
    precoder_t p;
    int allowed;
    for (int four = 0; four < 2; four++) begin
      for (int rank = 1; rank <= 4; rank++) begin
        for (int tpmi = 0; tpmi < 28; tpmi++) begin
          if (tpmi < codebook_size(four[0], rank)) begin
            p = codebook(four[0], rank, tpmi);
            if (codebook_pkg::cb_matrix(four[0], 2'(rank - 1), 5'(tpmi)) != p.v ||
                codebook_pkg::cb_scale(four[0], 2'(rank - 1), 5'(tpmi)) != scale_code(int'(p.scale))) begin
              fail($sformatf("codebook entry four_port %0d rank %0d TPMI %0d differs from the model", four, rank,
                             tpmi));
            end
          end
        end
        for (int coherence = 0; coherence < 3; coherence++) begin
          for (int subset = 0; subset < 3; subset++) begin
            allowed = 0;
            for (int tpmi = 0; tpmi < 28; tpmi++) begin
              if (job_allowed(four[0], rank, tpmi, 2'd3, 2'(coherence), 2'(subset))) begin
                if (tpmi != allowed) begin
                  fail("the model's allowed set is not a prefix of the TPMIs");
                end
                allowed++;
              end
            end
            if (codebook_pkg::cb_allowed_count(four[0], 2'(rank - 1),
                                               2'((coherence < subset) ? coherence : subset)) != 5'(allowed)) begin
              fail($sformatf("allowed count four_port %0d rank %0d coherence %0d subset %0d differs from the model",
                             four, rank, coherence, subset));
            end
          end
        end
      end
    end
  endtask

  // Watchdog
  initial begin
    longint limit;
    limit = 2000000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle > limit);
    $display("BENCH FAIL: watchdog after %0d cycles", limit);
    $fatal(1, "watchdog");
  end

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("lane_latency=%d", lane_latency));
    bad_response = $test$plusargs("bad=response");
    ref_reset();
    check_codebook();
    reset_in_n <= 1'b0;
    wait_cycles(RESET_CYCLES);
    reset_in_n <= 1'b1;
    @(posedge rst_n);
    wait_cycles(5);
    case (test)
      "basic": test_basic();
      "pairing": test_pairing();
      "override": test_override();
      "ties": test_ties();
      "mix": test_mix();
      "stream": test_stream();
      "wait": test_wait();
      "reset": test_reset();
      "workload": test_workload();
      "race": test_race();
      default: fail({"unknown test ", test});
    endcase
    drain(200000);
    check_counters();
    $display("%s: %0d responses, %0d jobs dealt, LANES %0d", test, responses_seen, jobs_dealt, LANES);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
