// Unit testbench of one candidate lane against the reference model.
// The bench plays the sequencer's side: a covariance-store image per UE, rounds of eight 16-cycle broadcast
// slots with each resource at slot cycles 4r to 4r+3, and one job for the lane per round. Every capacity is
// compared with job_capacity of the reference model, in job order, and must come within the latency bound.
// +test=reset also resets the lane in mid-traffic and expects no result of the jobs that were cut off.
// +bad=model adds one to the first expected capacity, so that run must fail.

module cand_lane_tb;
  import srs_model_pkg::*;

  localparam int MAX_LATENCY = 150;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         job_valid = 1'b0;
  logic [1:0]   job_res = '0;
  logic [1:0]   job_layers = '0;
  logic [2:0]   job_scale = '0;
  logic [47:0]  job_v = '0;
  logic         bc_valid = 1'b0;
  logic [6:0]   bc_addr = '0;
  logic [191:0] bc_data = '0;
  logic         res_valid;
  logic [19:0]  res_capacity;

  cand_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .job_valid    (job_valid),
    .job_res      (job_res),
    .job_layers   (job_layers),
    .job_scale    (job_scale),
    .job_v        (job_v),
    .bc_valid     (bc_valid),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .res_valid    (res_valid),
    .res_capacity (res_capacity)
  );

  always #1 clk = ~clk;

  int unsigned seed = 1;
  string       test = "random";
  string       bad = "";
  int          cycle = 0;
  int          errors = 0;
  int          checked = 0;
  int          worst_latency = 0;
  // A variable bound keeps Verilator from unrolling the sums over the 32 receive ports
  int          receive_ports = 32;

  always @(posedge clk)
    cycle++;

  // Covariance-store image and the channel kinds that fill it
  logic [63:0] store [320];
  bit          four_port [4];

  typedef enum int {FULL, LOW_RANK, RANK_ONE, WEAK, ZERO, RAW} channel_kind;

  function automatic int pick(int n);
    return int'($urandom_range(n - 1, 0));
  endfunction

  function automatic void fill_group(int resource, int group, channel_kind kind, int ports, int amplitude,
                                     int noise);
    longint h_re [32][4];
    longint h_im [32][4];
    longint base_re [32][4];
    longint base_im [32][4];
    int     mix [4][4];
    int     rank;
    int     e;
    rank = (kind == LOW_RANK) ? 2 : (kind == RANK_ONE) ? 1 : 4;
    for (int r = 0; r < receive_ports; r++) begin
      for (int t = 0; t < 4; t++) begin
        base_re[r][t] = longint'($urandom_range(2 * amplitude, 0)) - amplitude;
        base_im[r][t] = longint'($urandom_range(2 * amplitude, 0)) - amplitude;
      end
    end
    for (int q = 0; q < 4; q++)
      for (int t = 0; t < 4; t++)
        mix[q][t] = pick(3) - 1;
    for (int r = 0; r < receive_ports; r++) begin
      for (int t = 0; t < 4; t++) begin
        h_re[r][t] = 0;
        h_im[r][t] = 0;
        if (kind == ZERO || t >= ports)
          continue;
        if (rank == 4) begin
          h_re[r][t] = base_re[r][t];
          h_im[r][t] = base_im[r][t];
        end else begin
          for (int q = 0; q < rank; q++) begin
            h_re[r][t] += base_re[r][q] * mix[q][t];
            h_im[r][t] += base_im[r][q] * mix[q][t];
          end
          h_re[r][t] = (h_re[r][t] > 32767) ? 32767 : (h_re[r][t] < -32768) ? -32768 : h_re[r][t];
          h_im[r][t] = (h_im[r][t] > 32767) ? 32767 : (h_im[r][t] < -32768) ? -32768 : h_im[r][t];
        end
      end
    end
    e = (resource * 8 + group) * 10;
    for (int i = 0; i < 4; i++) begin
      for (int j = i; j < 4; j++) begin
        longint acc_re;
        longint acc_im;
        acc_re = 0;
        acc_im = 0;
        for (int r = 0; r < receive_ports; r++) begin
          acc_re += h_re[r][i] * h_re[r][j] + h_im[r][i] * h_im[r][j];
          acc_im += h_im[r][i] * h_re[r][j] - h_re[r][i] * h_im[r][j];
        end
        acc_re = (acc_re + 32) >>> 6;
        acc_im = (acc_im + 32) >>> 6;
        if (kind == RAW) begin
          acc_re = longint'($signed(32'($urandom_range(amplitude, 0)))) - amplitude / 2;
          acc_im = longint'($signed(32'($urandom_range(amplitude, 0)))) - amplitude / 2;
        end
        if (i == 0 && j == 0)
          acc_im = noise;
        store[e] = {acc_im[31:0], acc_re[31:0]};
        e++;
      end
    end
  endfunction

  function automatic void fill_store(bit corners);
    for (int resource = 0; resource < 4; resource++) begin
      channel_kind kind;
      int          amplitude;
      int          noise;
      four_port[resource] = pick(4) != 0;
      for (int group = 0; group < 8; group++) begin
        kind = channel_kind'(pick(corners ? 6 : 4));
        case (pick(4))
          0: amplitude = 32767;
          1: amplitude = 3000;
          2: amplitude = 200;
          default: amplitude = 12;
        endcase
        if (kind == RAW)
          amplitude = 4000;
        case (pick(6))
          0: noise = 0;
          1: noise = 1;
          2: noise = 65535;
          3: noise = 40000;
          default: noise = pick(2000);
        endcase
        fill_group(resource, group, kind, four_port[resource] ? 4 : 2, amplitude, noise);
      end
    end
  endfunction

  function automatic resource_entries_t resource_entries(int resource);
    resource_entries_t entries;
    for (int group = 0; group < 8; group++)
      for (int k = 0; k < 10; k++)
        entries[group][k] = store[(resource * 8 + group) * 10 + k];
    return entries;
  endfunction

  // Expected results and the latency of each job, from its last group's last beat
  logic [19:0] expected [$];
  int          last_beat [$];

  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      if (expected.size() == 0) begin
        $error("result %05h with no job outstanding", res_capacity);
        errors++;
      end else begin
        int latency;
        latency = cycle - last_beat.pop_front();
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > MAX_LATENCY + 1) begin
          $error("result %0d cycles after its last entry", latency);
          errors++;
        end
        if (res_capacity !== expected[0]) begin
          $error("capacity %05h, model %05h", res_capacity, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
        checked++;
      end
    end
  end

  // One round: an optional job for the lane, then eight slots over the round's resources
  task automatic round(int low, int high, bit has_job, int lane_resource, int start_wait);
    int rank;
    int tpmi;
    int scale;
    logic [47:0] v;
    repeat (start_wait) @(negedge clk);
    if (has_job) begin
      if (pick(8) == 0) begin
        // A matrix outside the codebook, columns of absent layers left 0
        rank = pick(4) + 1;
        scale = (pick(5) == 0) ? 2 : 4 * (pick(4) + 1);
        v = '0;
        for (int l = 0; l < rank; l++)
          for (int i = 0; i < 4; i++)
            v[3 * (4 * l + i) +: 3] = 3'(pick(5));
      end else begin
        precoder_t p;
        rank = four_port[lane_resource] ? pick(4) + 1 : pick(2) + 1;
        tpmi = pick(codebook_size(four_port[lane_resource], rank));
        p = codebook(four_port[lane_resource], rank, tpmi);
        v = p.v;
        scale = int'(p.scale);
      end
      job_valid = 1'b1;
      job_res = 2'(lane_resource);
      job_layers = 2'(rank - 1);
      job_scale = scale_code(scale);
      job_v = v;
      expected.push_back(job_capacity(resource_entries(lane_resource), v, scale, rank));
      if (bad == "model" && checked == 0 && expected.size() == 1)
        expected[0] = expected[0] + 20'd1;
      @(negedge clk);
      job_valid = 1'b0;
      job_res = 'x;
      job_layers = 'x;
      job_scale = 'x;
      job_v = 'x;
    end
    for (int group = 0; group < 8; group++) begin
      for (int slot_cycle = 0; slot_cycle < 16; slot_cycle++) begin
        int resource;
        int address;
        resource = slot_cycle / 4;
        bc_valid = 1'b0;
        bc_addr = 'x;
        bc_data = 'x;
        if (resource >= low && resource <= high) begin
          address = (resource * 8 + group) * 10 / 3 + slot_cycle % 4;
          bc_valid = 1'b1;
          bc_addr = 7'(address);
          for (int way = 0; way < 3; way++)
            bc_data[64 * way +: 64] = (3 * address + way < 320) ? store[3 * address + way] : 64'd0;
          if (has_job && resource == lane_resource && group == 7 && slot_cycle % 4 == 3)
            last_beat.push_back(cycle);
        end
        @(negedge clk);
      end
    end
    bc_valid = 1'b0;
    bc_addr = 'x;
    bc_data = 'x;
  endtask

  // One UE: rounds whose resources never go down, as the sequencer deals them
  task automatic ue(int rounds, bit corners);
    int low;
    int high;
    int lane_resource;
    fill_store(corners);
    low = 0;
    for (int n = 0; n < rounds; n++) begin
      high = low + pick(4 - low);
      lane_resource = low + pick(high - low + 1);
      round(low, high, n == rounds - 1 || pick(6) != 0, lane_resource, (pick(4) == 0) ? pick(40) : 0);
      low = high;
    end
  endtask

  task automatic drain();
    int wait_cycles;
    wait_cycles = 0;
    while (expected.size() != 0 && wait_cycles < 400) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (200) @(negedge clk);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("bad=%s", bad));
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    if (test == "reset") begin
      for (int n = 0; n < 3; n++) begin
        fork
          ue(4, 1'b0);
          begin
            repeat (200 + pick(300)) @(negedge clk);
            rst_n = 1'b0;
          end
        join_any
        disable fork;
        bc_valid = 1'b0;
        job_valid = 1'b0;
        expected.delete();
        last_beat.delete();
        repeat (2 + pick(6)) @(negedge clk);
        rst_n = 1'b1;
        ue(3, 1'b1);
        drain();
      end
    end else begin
      for (int n = 0; n < 6; n++) begin
        ue(3 + pick(6), n >= 2);
        drain();
      end
    end

    if (expected.size() != 0) begin
      $error("%0d results missing", expected.size());
      errors++;
    end
    $display("checked %0d jobs, worst latency %0d cycles from the last entry to the result", checked, worst_latency);
    if (errors == 0 && checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
