// Unit testbench of the front end, from the channel ingest to the covariance store, against the reference model

module front_tb;

  import srs_model_pkg::*;

  localparam int WATCHDOG_CYCLES = 400000;

  // Clock, reset and configuration
  logic       clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       rst_early_n;
  logic       rst_n;
  logic [3:0] cfg_kp = 4'd2;
  logic [3:0] cfg_ki = 4'd5;
  logic       cfg_align_en = 1'b1;

  always #1 clk = ~clk;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_in_n    (core_rst_n),
    .test_mode   (1'b0),
    .rst_early_n (rst_early_n),
    .rst_n       (rst_n)
  );

  // Estimator
  logic         ch_valid = 1'b0;
  logic [127:0] ch_data = '0;
  logic [15:0]  ch_noise = '0;
  logic [7:0]   ch_tag = '0;
  logic         ch_first = 1'b0;
  logic         ch_last = 1'b0;
  logic         ch_ready;

  // Between the units
  logic         st_wr_en;
  logic [2:0]   st_wr_bank;
  logic [6:0]   st_wr_addr;
  logic [127:0] st_wr_data;
  logic         st_rd_en;
  logic [2:0]   st_rd_bank;
  logic [6:0]   st_rd_addr;
  logic         st_rel_en;
  logic [2:0]   st_rel_bank;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic         ue_valid;
  logic [7:0]   ue_tag;
  logic [1:0]   ue_num_res;
  logic         framing_error;
  logic         store_free;
  logic [1:0]   noise_res;
  logic [2:0]   noise_grp;
  logic [15:0]  noise_value;
  logic         pass_busy;
  logic         res_begin;
  logic [1:0]   res_id;
  logic         beat_tag_valid;
  logic         beat_ref;
  logic         beat_last;
  logic [2:0]   beat_group;
  logic [1:0]   beat_res;
  logic         phase_ready;
  logic         rot_valid;
  logic         rot_last;
  logic [1:0]   rot_res;
  logic [2:0]   rot_group;
  logic [127:0] rot_data;
  logic [63:0]  align_phase;
  logic [63:0]  align_slope;
  logic         grp_drained;
  logic         res_written;
  logic [1:0]   written_res;
  logic         wr_valid;
  logic         wr_ready;
  logic [8:0]   wr_entry;
  logic [63:0]  wr_data;

  // Search side, played by the testbench
  logic [3:0]   res_free = 4'hf;
  logic         res_start;
  logic         res_done;
  logic [1:0]   res_index;
  logic         bc_rd_en = 1'b0;
  logic [6:0]   bc_rd_addr = '0;
  logic         bc_valid;
  logic [191:0] bc_data;

  // Runs that must fail: +bad=entry checks one entry against a corrupted value, +bad=early lets the pass see the
  // loop ready in every cycle, and +bad=hold expects the ALIGN words to move when a pass starts
  logic         early_phase = 1'b0;

  ch_ingest u_ingest (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_early_n   (rst_early_n),
    .scan_en       (1'b0),
    .ch_valid      (ch_valid),
    .ch_data       (ch_data),
    .ch_noise      (ch_noise),
    .ch_tag        (ch_tag),
    .ch_first      (ch_first),
    .ch_last       (ch_last),
    .ch_ready      (ch_ready),
    .st_wr_en      (st_wr_en),
    .st_wr_bank    (st_wr_bank),
    .st_wr_addr    (st_wr_addr),
    .st_wr_data    (st_wr_data),
    .ue_valid      (ue_valid),
    .ue_tag        (ue_tag),
    .ue_num_res    (ue_num_res),
    .framing_error (framing_error),
    .store_free    (store_free),
    .noise_res     (noise_res),
    .noise_grp     (noise_grp),
    .noise_value   (noise_value)
  );

  front_chan_store u_chan_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_en     (st_wr_en),
    .wr_bank   (st_wr_bank),
    .wr_addr   (st_wr_addr),
    .wr_data   (st_wr_data),
    .rd_en     (st_rd_en),
    .rd_bank   (st_rd_bank),
    .rd_addr   (st_rd_addr),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rel_en    (st_rel_en),
    .rel_bank  (st_rel_bank)
  );

  cov_pass u_pass (
    .clk            (clk),
    .rst_n          (rst_n),
    .ue_valid       (ue_valid),
    .ue_num_res     (ue_num_res),
    .framing_error  (framing_error),
    .store_free     (store_free),
    .st_rd_en       (st_rd_en),
    .st_rd_bank     (st_rd_bank),
    .st_rd_addr     (st_rd_addr),
    .st_rel_en      (st_rel_en),
    .st_rel_bank    (st_rel_bank),
    .res_free       (res_free),
    .res_start      (res_start),
    .res_done       (res_done),
    .res_index      (res_index),
    .pass_busy      (pass_busy),
    .res_begin      (res_begin),
    .res_id         (res_id),
    .beat_tag_valid (beat_tag_valid),
    .beat_ref       (beat_ref),
    .beat_last      (beat_last),
    .beat_group     (beat_group),
    .beat_res       (beat_res),
    .phase_ready    (phase_ready || early_phase),
    .grp_drained    (grp_drained),
    .res_written    (res_written),
    .written_res    (written_res)
  );

  align_fit u_align (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_align_en   (cfg_align_en),
    .pass_busy      (pass_busy),
    .res_begin      (res_begin),
    .res_id         (res_id),
    .beat_tag_valid (beat_tag_valid),
    .beat_ref       (beat_ref),
    .beat_last      (beat_last),
    .beat_group     (beat_group),
    .beat_res       (beat_res),
    .phase_ready    (phase_ready),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rot_valid      (rot_valid),
    .rot_last       (rot_last),
    .rot_res        (rot_res),
    .rot_group      (rot_group),
    .rot_data       (rot_data),
    .align_phase    (align_phase),
    .align_slope    (align_slope)
  );

  cov_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .pass_busy   (pass_busy),
    .rot_valid   (rot_valid),
    .rot_last    (rot_last),
    .rot_res     (rot_res),
    .rot_group   (rot_group),
    .rot_data    (rot_data),
    .grp_drained (grp_drained),
    .res_written (res_written),
    .written_res (written_res),
    .noise_res   (noise_res),
    .noise_grp   (noise_grp),
    .noise_value (noise_value),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_entry    (wr_entry),
    .wr_data     (wr_data)
  );

  cov_store u_cov_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_entry  (wr_entry),
    .wr_data   (wr_data),
    .rd_en     (bc_rd_en),
    .rd_addr   (bc_rd_addr),
    .bc_valid  (bc_valid),
    .bc_data   (bc_data)
  );

  // Results and errors
  int errors = 0;
  string test_name = "start";
  bit bad_entry = 1'b0;
  bit bad_hold = 1'b0;
  int entries_checked = 0;
  int readback_checked = 0;
  int passes_checked = 0;
  int phases_turned = 0;
  int ready_checks = 0;

  function automatic void fail(string what);
    errors++;
    $display("ERROR at %0t in %s: %s", $time, test_name, what);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endfunction

  // Reference model: framing, counts, and the pass of each complete UE
  srs_model model;

  typedef struct {
    int                resources;
    resource_entries_t entries [4];
    logic [15:0]       phase [4];
    logic [15:0]       slope [4];
  } expected_ue_t;

  expected_ue_t expected_writes [$];
  expected_ue_t expected_passes [$];
  int           write_pointer = 0;

  logic [127:0] record_beats [1024];
  logic [15:0]  record_noise [4][8];
  int           record_count = 0;

  function automatic expected_ue_t predict(int resources, cfg_t cfg);
    expected_ue_t ue;
    resource_beats_t reference;
    resource_beats_t beats;
    logic [7:0][15:0] noise;
    ue.resources = resources;
    for (int r = 0; r < 4; r++) begin
      ue.entries[r] = '0;
      ue.phase[r] = '0;
      ue.slope[r] = '0;
    end
    for (int r = 0; r < resources; r++) begin
      for (int g = 0; g < 8; g++) begin
        noise[g] = record_noise[r][g];
        for (int p = 0; p < 32; p++) begin
          beats[g][p] = record_beats[256 * r + 32 * g + p];
        end
      end
      if (r == 0) begin
        reference = beats;
      end
      resource_covariance(reference, beats, noise, r == 0, cfg, ue.entries[r], ue.phase[r], ue.slope[r]);
    end
    return ue;
  endfunction

  // Beats taken by the block, and the rules of ch_ready
  int  dut_ues = 0;
  int  dut_framing = 0;
  bit  ready_low_next = 1'b0;
  bit  ready_high_next = 1'b0;
  bit  ready_after_drop = 1'b0;
  bit  wait_for_pass = 1'b0;
  int  beats_taken = 0;

  always @(posedge clk) begin
    logic [31:0] ues_before;
    logic [31:0] ues_after;
    cfg_t        cfg;

    if (rst_n && ue_valid) begin
      dut_ues++;
    end
    if (rst_n && framing_error) begin
      dut_framing++;
    end

    // ch_ready is low while the logic behind it is in reset
    if (!rst_n && ch_ready !== 1'b0) begin
      fail("ch_ready high while the ingest is in reset");
    end

    if (rst_n) begin
      if (ready_low_next) begin
        ready_checks++;
        if (ch_ready !== 1'b0) begin
          fail("ch_ready did not fall in the cycle after ch_last");
        end
      end
      if (ready_high_next) begin
        ready_checks++;
        if (ch_ready !== 1'b1) begin
          fail("ch_ready did not rise again");
        end
      end
      if (wait_for_pass && ch_ready !== 1'b0) begin
        fail("ch_ready rose before the pass had read the UE");
      end
    end
    ready_high_next = ready_after_drop || (wait_for_pass && store_free);
    ready_after_drop = 1'b0;
    if (store_free) begin
      wait_for_pass = 1'b0;
    end
    ready_low_next = 1'b0;

    if (rst_n && ch_valid && ch_ready) begin
      beats_taken++;
      ues_before = model.read_reg(REG_UE_COUNT);
      model.beat(ch_data, ch_noise, ch_tag, ch_first, ch_last);
      ues_after = model.read_reg(REG_UE_COUNT);

      if (ch_first) begin
        record_count = 0;
      end
      if (record_count < 1024) begin
        record_beats[record_count] = ch_data;
        if (record_count % 32 == 0) begin
          record_noise[record_count / 256][(record_count / 32) % 8] = ch_noise;
        end
        record_count++;
      end

      if (ues_after != ues_before) begin
        cfg = '{kp: cfg_kp, ki: cfg_ki, align_en: cfg_align_en};
        expected_writes.push_back(predict(record_count / 256, cfg));
        expected_passes.push_back(expected_writes[$]);
        wait_for_pass = 1'b1;
      end
      if (ch_last) begin
        ready_low_next = 1'b1;
        ready_after_drop = ues_after == ues_before;
      end
    end
  end

  // Covariance-store writes, in entry order, each against the model
  bit [3:0] resource_written = '0;
  resource_entries_t slot_entries [4];

  always @(posedge clk) begin
    int resource;
    int group;
    int element;
    logic [63:0] want;

    if (rst_n && wr_valid && wr_ready) begin
      if (expected_writes.size() == 0) begin
        fail($sformatf("entry %0d written with no UE expected", wr_entry));
      end else begin
        resource = int'(wr_entry) / 80;
        group = (int'(wr_entry) % 80) / 10;
        element = int'(wr_entry) % 10;
        want = expected_writes[0].entries[resource][group][element];
        if (bad_entry && entries_checked == 5) begin
          want = want ^ 64'h1;
        end
        if (int'(wr_entry) != write_pointer) begin
          fail($sformatf("entry %0d written, %0d expected next", wr_entry, write_pointer));
        end
        if (wr_data !== want) begin
          fail($sformatf("entry %0d (resource %0d group %0d element %0d): %h, model %h", wr_entry, resource, group,
                         element, wr_data, want));
        end
        entries_checked++;
        write_pointer++;
        if (write_pointer % 80 == 0) begin
          resource_written[resource] = 1'b1;
          slot_entries[resource] = expected_writes[0].entries[resource];
        end
        if (write_pointer == 80 * expected_writes[0].resources) begin
          void'(expected_writes.pop_front());
          write_pointer = 0;
        end
      end
    end
  end

  // ALIGN words, checked in every cycle: those of the last completed pass, which move in the cycle after
  // pass_busy falls
  logic [15:0]  held_phase [4] = '{0, 0, 0, 0};
  logic [15:0]  held_slope [4] = '{0, 0, 0, 0};
  int           held_resources = 0;
  bit           busy_before = 1'b0;
  bit           move_next = 1'b0;
  expected_ue_t ending;
  int           hold_cycles = 0;
  int           shrink_cycles = 0;

  always @(posedge clk) begin
    bit turned;
    bit turned_beyond;

    if (rst_n !== 1'b1) begin
      for (int r = 0; r < 4; r++) begin
        held_phase[r] = '0;
        held_slope[r] = '0;
      end
      held_resources = 0;
      busy_before = 1'b0;
      move_next = 1'b0;
    end else begin
      if (move_next) begin
        held_phase = ending.phase;
        held_slope = ending.slope;
        held_resources = ending.resources;
        phases_turned += int'(ending.phase[1] != '0 || ending.phase[2] != '0 || ending.phase[3] != '0);
        move_next = 1'b0;
      end

      for (int r = 0; r < 4; r++) begin
        if (align_phase[16 * r +: 16] !== held_phase[r] || align_slope[16 * r +: 16] !== held_slope[r]) begin
          fail($sformatf("ALIGN_R%0d: phase %h slope %h, last completed pass %h %h", r, align_phase[16 * r +: 16],
                         align_slope[16 * r +: 16], held_phase[r], held_slope[r]));
        end
      end

      // Hold cases: a pass in progress after one whose loops ended away from zero, and after one with such a
      // loop in a resource that the pass in progress does not have
      if (pass_busy && expected_passes.size() > 0) begin
        turned = 1'b0;
        turned_beyond = 1'b0;
        for (int r = 1; r < 4; r++) begin
          if (held_phase[r] != '0 || held_slope[r] != '0) begin
            turned = 1'b1;
            turned_beyond |= r >= expected_passes[0].resources;
          end
        end
        hold_cycles += int'(turned);
        shrink_cycles += int'(turned_beyond);
      end

      // +bad=hold: the words are expected to move when the pass starts
      if (pass_busy && !busy_before && bad_hold && expected_passes.size() > 0) begin
        held_phase = expected_passes[0].phase;
        held_slope = expected_passes[0].slope;
      end

      if (busy_before && !pass_busy) begin
        if (expected_passes.size() == 0) begin
          fail("a pass ended with no UE expected");
        end else begin
          ending = expected_passes.pop_front();
          move_next = 1'b1;
          passes_checked++;
        end
      end
      busy_before = pass_busy;
    end
  end

  // Channel-store rule: no write lands in a half bank whose last word has been written and not yet released
  logic [7:0] unread_half = '0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      unread_half = '0;
    end else begin
      if (st_wr_en && unread_half[st_wr_bank]) begin
        fail($sformatf("write of word %0d into half bank %0d, which holds unread data", st_wr_addr, st_wr_bank));
      end
      if (st_rel_en) begin
        unread_half[st_rel_bank] = 1'b0;
      end
      if (st_wr_en && st_wr_addr == 7'd127) begin
        unread_half[st_wr_bank] = 1'b1;
      end
    end
  end

  // Covariance-store slots: a slot is written between its start and done, then read back and freed after a while
  int release_timer [4] = '{0, 0, 0, 0};
  int readback_queue [$];
  int next_done = 0;

  always @(posedge clk) begin
    if (rst_n && res_start) begin
      if (!res_free[res_index]) begin
        fail($sformatf("slot %0d started while busy", res_index));
      end
      res_free[res_index] <= 1'b0;
    end
    if (rst_n && res_done) begin
      if (!resource_written[res_index]) begin
        fail($sformatf("slot %0d done before its 80 entries were written", res_index));
      end
      resource_written[res_index] = 1'b0;
      readback_queue.push_back(int'(res_index));
    end
    for (int r = 0; r < 4; r++) begin
      if (release_timer[r] > 0) begin
        release_timer[r]--;
        if (release_timer[r] == 0) begin
          res_free[r] <= 1'b1;
        end
      end
    end
  end

  // Broadcast port: readback of each finished slot, otherwise random reads that hold off the pass's writes
  int           traffic_percent = 30;
  int           readback_slot = -1;
  int           readback_address = 0;
  int           readback_last = 0;
  int           issued_slot [$];
  int           issued_address [$];

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      bc_rd_en <= 1'b0;
      readback_slot = -1;
    end else begin
      if (readback_slot < 0 && readback_queue.size() > 0) begin
        readback_slot = readback_queue.pop_front();
        readback_address = (80 * readback_slot) / 3;
        readback_last = (80 * readback_slot + 79) / 3;
      end
      if (readback_slot >= 0) begin
        bc_rd_en <= 1'b1;
        bc_rd_addr <= 7'(readback_address);
        issued_slot.push_back(readback_slot);
        issued_address.push_back(readback_address);
        if (readback_address == readback_last) begin
          release_timer[readback_slot] = 1 + $urandom_range(0, 300);
          readback_slot = -1;
        end else begin
          readback_address++;
        end
      end else if ($urandom_range(0, 99) < traffic_percent) begin
        bc_rd_en <= 1'b1;
        bc_rd_addr <= 7'($urandom_range(0, 106));
        issued_slot.push_back(-1);
        issued_address.push_back(0);
      end else begin
        bc_rd_en <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    int slot;
    int address;
    int entry;
    if (rst_n && bc_valid) begin
      if (issued_slot.size() == 0) begin
        fail("broadcast data with no read issued");
      end else begin
        slot = issued_slot.pop_front();
        address = issued_address.pop_front();
        if (slot >= 0) begin
          for (int m = 0; m < 3; m++) begin
            entry = 3 * address + m;
            if (entry >= 80 * slot && entry < 80 * slot + 80) begin
              readback_checked++;
              if (bc_data[64 * m +: 64] !== slot_entries[slot][(entry % 80) / 10][entry % 10]) begin
                fail($sformatf("readback of entry %0d: %h, model %h", entry, bc_data[64 * m +: 64],
                               slot_entries[slot][(entry % 80) / 10][entry % 10]));
              end
            end
          end
        end
      end
    end
  end

  // Stimulus
  int gap_percent = 0;

  // The estimator drives on the falling edge. A beat whose ch_ready is high there is taken at the next rising edge.
  task automatic send_beat(logic [127:0] data, logic [15:0] noise, logic [7:0] tag, bit first, bit last);
    while ($urandom_range(0, 99) < gap_percent) begin
      @(negedge clk);
      ch_valid = 1'b0;
    end
    @(negedge clk);
    ch_valid = 1'b1;
    ch_data = data;
    ch_noise = noise;
    ch_tag = tag;
    ch_first = first;
    ch_last = last;
    while (!(ch_ready && rst_n)) begin
      @(negedge clk);
    end
  endtask

  function automatic logic [15:0] clamp(real value);
    if (value > 32767.0) begin
      return 16'sd32767;
    end else if (value < -32768.0) begin
      return -16'sd32768;
    end else begin
      return 16'($rtoi(value));
    end
  endfunction

  // One UE of the given resources. Styles: 0 random full scale, 1 rotated copies of the reference with a phase
  // that drifts over the groups, 2 small values, 3 a silent resource.
  logic [127:0] ue_beats [1024];
  logic [15:0]  ue_noise [4][8];

  function automatic void make_ue(int resources, int style);
    real angle [4];
    real drift [4];
    real i_ref;
    real q_ref;
    real turn;
    int  silent;
    bit  four_port [4];
    int  r;
    int  g;
    int  p;
    logic [127:0] beat;
    silent = $urandom_range(1, 3);
    for (int r = 0; r < 4; r++) begin
      angle[r] = 6.283185307 * $urandom_range(0, 999) / 1000.0;
      drift[r] = 0.3 * ($urandom_range(0, 200) - 100) / 100.0;
      four_port[r] = $urandom_range(0, 3) != 0;
    end
    // One flat loop with a bound that is not constant, so that the simulators do not unroll it
    for (int b = 0; b < 256 * resources; b++) begin
      r = b / 256;
      g = (b / 32) % 8;
      p = b % 32;
      if (p == 0) begin
        ue_noise[r][g] = 16'($urandom);
      end
      for (int t = 0; t < 4; t++) begin
        case (style)
          0: beat[32 * t +: 32] = $urandom;
          1: begin
            if (r == 0) begin
              beat[32 * t +: 16] = 16'($signed(15'($urandom)));
              beat[32 * t + 16 +: 16] = 16'($signed(15'($urandom)));
            end else begin
              i_ref = real'($signed(ue_beats[32 * g + p][32 * t +: 16]));
              q_ref = real'($signed(ue_beats[32 * g + p][32 * t + 16 +: 16]));
              turn = angle[r] + drift[r] * g;
              beat[32 * t +: 16] = clamp(i_ref * $cos(turn) - q_ref * $sin(turn) + $urandom_range(0, 400) - 200.0);
              beat[32 * t + 16 +: 16] = clamp(i_ref * $sin(turn) + q_ref * $cos(turn) + $urandom_range(0, 400) - 200.0);
            end
          end
          2: begin
            beat[32 * t +: 16] = 16'($urandom_range(0, 200) - 100);
            beat[32 * t + 16 +: 16] = 16'($urandom_range(0, 200) - 100);
          end
          default: beat[32 * t +: 32] = (r == silent) ? 32'h0 : $urandom;
        endcase
        if (t >= 2 && !four_port[r]) begin
          beat[32 * t +: 32] = 32'h0;
        end
      end
      ue_beats[b] = beat;
    end
  endfunction

  logic [7:0] next_tag = 8'd0;

  // Core reset of at least the specification's minimum length, asserted at an odd time
  task automatic core_reset(int cycles);
    #0.3;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.7;
    model.core_reset();
    expected_writes.delete();
    expected_passes.delete();
    write_pointer = 0;
    resource_written = '0;
    readback_queue.delete();
    issued_slot.delete();
    issued_address.delete();
    wait_for_pass = 1'b0;
    ready_low_next = 1'b0;
    ready_high_next = 1'b0;
    ready_after_drop = 1'b0;
    dut_ues = 0;
    dut_framing = 0;
    for (int r = 0; r < 4; r++) begin
      release_timer[r] = 0;
    end
    res_free <= 4'hf;
    core_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check_known();
  endtask

  task automatic check_known();
    if ($isunknown({ch_ready, st_wr_en, ue_valid, framing_error, store_free, st_rd_en, st_rel_en, res_start,
                    res_done, pass_busy, res_begin, phase_ready, rot_valid, grp_drained, res_written, wr_valid})) begin
      fail("a control output is unknown after reset");
    end
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while ((expected_passes.size() > 0 || expected_writes.size() > 0 || pass_busy || wr_valid
            || readback_queue.size() > 0 || readback_slot >= 0) && cycles < 60000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 60000) begin
      fail("the pass did not finish");
    end
  endtask

  task automatic check_counts(string where);
    logic [31:0] ues;
    logic [31:0] errors_reg;
    repeat (8) @(posedge clk);
    ues = model.read_reg(REG_UE_COUNT);
    errors_reg = model.read_reg(REG_ERROR_COUNT);
    if (dut_ues != int'(ues[15:0])) begin
      fail($sformatf("%s: %0d complete UEs, model %0d", where, dut_ues, ues[15:0]));
    end
    if (dut_framing != int'(errors_reg[7:0])) begin
      fail($sformatf("%s: %0d framing errors, model %0d", where, dut_framing, errors_reg[7:0]));
    end
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL");
    $fatal(1, "watchdog: the run did not finish");
  end

  // The scenario is a list of steps, so that each task is expanded once
  typedef enum {
    MAKE,
    SEND,
    STRAY,
    WAIT_IDLE,
    COUNTS,
    RESET,
    DELAY,
    TEST,
    RANDOM_SETUP
  } action_t;

  typedef struct {
    action_t action;
    int      resources;
    int      style;
    int      from;
    int      count;
    bit      first;
    bit      last;
    int      traffic;
    int      gap;
    string   name;
  } step_t;

  step_t steps [$];

  function automatic void add(action_t action, int resources = 1, int style = 0, int from = 0, int count = 0,
                              bit first = 1'b1, bit last = 1'b1, int traffic = -1, int gap = -1);
    step_t step;
    step.action = action;
    step.resources = resources;
    step.style = style;
    step.from = from;
    step.count = count;
    step.first = first;
    step.last = last;
    step.traffic = traffic;
    step.gap = gap;
    steps.push_back(step);
  endfunction

  function automatic void add_test(string name);
    add(TEST);
    steps[$].name = name;
  endfunction

  // A well-formed UE of so many resources
  function automatic void add_ue(int resources, int style, int traffic = -1, int gap = -1);
    add(MAKE, resources, style, 0, 0, 1'b0, 1'b0, traffic, gap);
    add(SEND, resources, style, 0, 256 * resources);
  endfunction

  task automatic run(step_t step);
    if (step.traffic >= 0) begin
      traffic_percent = step.traffic;
    end
    if (step.gap >= 0) begin
      gap_percent = step.gap;
    end
    // ch_valid stays high from one sending step to the next, across ch_last, and falls before any other step
    if (!(step.action inside {MAKE, SEND, STRAY, TEST})) begin
      @(negedge clk);
      ch_valid = 1'b0;
    end
    case (step.action)
      MAKE: make_ue(step.resources, step.style);
      SEND: begin
        for (int b = step.from; b < step.from + step.count; b++) begin
          send_beat(ue_beats[b % 1024], ue_noise[(b % 1024) / 256][((b % 1024) / 32) % 8], next_tag,
                    step.first && b == step.from, step.last && b == step.from + step.count - 1);
        end
        if (step.first) begin
          next_tag++;
        end
      end
      STRAY: send_beat(ue_beats[0], ue_noise[0][0], next_tag, 1'b0, step.last);
      WAIT_IDLE: wait_idle();
      COUNTS: check_counts($sformatf("step %0d", step.count));
      RESET: core_reset(step.count);
      DELAY: repeat (step.count) @(posedge clk);
      TEST: begin
        test_name = step.name;
        $display("test %s at %0t", test_name, $time);
      end
      default: begin
        cfg_kp = 4'($urandom_range(0, 7));
        cfg_ki = 4'($urandom_range(0, 9));
        cfg_align_en = $urandom_range(0, 3) != 0;
        traffic_percent = $urandom_range(0, 80);
        gap_percent = ($urandom_range(0, 1) == 1) ? 0 : $urandom_range(5, 50);
      end
    endcase
  endtask

  initial begin
    string bad;
    int    resources;
    int    last_counts [$];
    int    cut_counts [$];

    model = new(6);
    if ($value$plusargs("bad=%s", bad)) begin
      bad_entry = bad == "entry";
      early_phase = bad == "early";
      bad_hold = bad == "hold";
    end

    // Four resources at full rate, then one of each size with gaps and broadcast traffic
    add_test("sizes");
    add_ue(4, 1, 0, 0);
    add_ue(1, 0, 40, 20);
    add_ue(2, 1);
    add_ue(3, 2, 40, 0);
    add(COUNTS, .count(1));

    // Malformed UEs, each followed by a good one: too short, cut by ch_first, one beat, cut by a one-beat UE,
    // 1,024 beats without ch_last and stray beats after it, one beat short and one beat long
    add_test("malformed");
    add(MAKE, 2, 0);
    add(SEND, .count(300));
    add_ue(1, 3);
    add(MAKE, 4, 1);
    add(SEND, .count(1 + $urandom_range(0, 700)), .last(1'b0));
    add_ue(2, 1);
    add(MAKE, 1, 0);
    add(SEND, .count(1));
    add(SEND, .count(40), .last(1'b0));
    add(SEND, .count(1));
    add_ue(1, 0);
    add(MAKE, 4, 0);
    add(SEND, .count(1024), .last(1'b0));
    add(STRAY, .last(1'b1));
    add(STRAY, .last(1'b0));
    add_ue(3, 3);
    add(MAKE, 1, 0);
    add(SEND, .count(255));
    add(SEND, .count(257));
    add_ue(1, 1);
    add(COUNTS, .count(2));

    // ALIGN words across passes: loops that end away from zero in a UE of four resources, then UEs of two and one
    // resource, during whose passes the earlier words must stay
    add(WAIT_IDLE, .traffic(20), .gap(0));
    add_test("align_hold");
    add_ue(4, 1);
    add_ue(2, 1);
    add_ue(1, 1);
    add_ue(3, 1);

    // Drops at the half-bank edges at one beat a cycle, each followed by a UE of two resources: ch_last on the
    // last beat, a cut by ch_first, a cut by a one-beat UE, and 1,024 beats without ch_last. A dropped UE's last
    // word of a half bank, if written after the release, would leave that half bank marked unread.
    last_counts = '{128, 129, 255, 257, 383, 384, 385, 1023};
    cut_counts = '{128, 255, 256, 383, 384, 1023};
    foreach (last_counts[i]) begin
      add(WAIT_IDLE);
      add_test($sformatf("drop_last_%0d", last_counts[i]));
      add(MAKE, 4, 0);
      add(SEND, .count(last_counts[i]));
      add_ue(2, 1);
    end
    foreach (cut_counts[i]) begin
      add(WAIT_IDLE);
      add_test($sformatf("drop_cut_%0d", cut_counts[i]));
      add(MAKE, 4, 0);
      add(SEND, .count(cut_counts[i]), .last(1'b0));
      add_ue(2, 1);
      add(WAIT_IDLE);
      add_test($sformatf("drop_one_beat_%0d", cut_counts[i]));
      add(MAKE, 4, 0);
      add(SEND, .count(cut_counts[i]), .last(1'b0));
      add(SEND, .count(1));
      add_ue(2, 1);
    end
    add(WAIT_IDLE);
    add_test("drop_full_1024");
    add(MAKE, 4, 0);
    add(SEND, .count(1024), .last(1'b0));
    add_ue(2, 1);
    add(WAIT_IDLE);
    add(COUNTS, .count(6));

    // Core reset during an ingest: the rest of that UE is discarded up to the next ch_first
    add_test("ingest_reset");
    add(WAIT_IDLE);
    add(MAKE, 2, 1);
    add(SEND, .count(300), .last(1'b0));
    add(RESET, .count(40));
    add(SEND, .from(300), .count(212), .first(1'b0));
    add_ue(2, 1);
    add(COUNTS, .count(3));

    // Core reset during a pass
    add_test("pass_reset");
    add(WAIT_IDLE);
    add_ue(4, 1);
    add(DELAY, .count(1500 + $urandom_range(0, 1000)));
    add(RESET, .count(40));
    add_ue(2, 0);
    add(COUNTS, .count(4));

    // Random configurations, sizes and rates, with ch_valid held high across UEs now and then
    add_test("random");
    for (int u = 0; u < 6; u++) begin
      add(WAIT_IDLE);
      add(RANDOM_SETUP);
      resources = $urandom_range(1, 4);
      if ($urandom_range(0, 5) == 0) begin
        add(MAKE, resources, 0);
        add(SEND, .count($urandom_range(2, 255)), .last(1'b0));
      end
      add_ue(resources, $urandom_range(0, 3));
      if ($urandom_range(0, 1) == 1) begin
        add_ue($urandom_range(1, 2), 1);
      end
    end
    add(WAIT_IDLE);
    add(DELAY, .count(20));
    add(COUNTS, .count(5));

    core_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check_known();

    foreach (steps[i]) begin
      run(steps[i]);
    end

    if (expected_writes.size() != 0 || expected_passes.size() != 0) begin
      fail("UEs left without their pass");
    end
    $display("checked %0d entries as written and %0d by readback", entries_checked, readback_checked);
    $display("checked %0d passes (%0d with a phase turned), %0d ready rules, %0d beats", passes_checked, phases_turned,
             ready_checks, beats_taken);
    $display("ALIGN words held for %0d cycles of a pass, %0d of them for a resource that the pass did not have",
             hold_cycles, shrink_cycles);
    if (errors == 0 && entries_checked > 0 && readback_checked > 0 && passes_checked > 0 && phases_turned > 0
        && shrink_cycles > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
