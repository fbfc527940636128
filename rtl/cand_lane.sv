// Candidate lane: evaluates one job (resource, rank, precoder) on covariance groups 0 to 7
// The lane registers the job and the broadcast and collects the ten entries of its resource for each group,
// alternating between two banks. The datapath runs on a grid of 16 cycles of its own clock: a complete group
// enters at a grid boundary, the projection reads its bank in place up to tau 14 and forms K and sigma, and
// the solver gives the group's capacity at tau 61. The eight capacities are summed and handed back per job.
// While a group is partly received at a boundary, the datapath clock is held there until the group is
// complete. Groups then enter in step with the broadcast, so a bank is always read before the group after
// next is written into it.

module cand_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         job_valid,
  input  logic [1:0]   job_res,
  input  logic [1:0]   job_layers,
  input  logic [2:0]   job_scale,
  input  logic [47:0]  job_v,
  input  logic         bc_valid,
  input  logic [6:0]   bc_addr,
  input  logic [191:0] bc_data,
  output logic         res_valid,
  output logic [19:0]  res_capacity
);

  // The solver's group capacity is ready at tau 61, in the fourth stage
  localparam int STAGES = 4;
  localparam int DONE_STAGE = 3;
  localparam logic [3:0] DONE_PHASE = 4'd13;

  // Input registers
  logic         bc_valid_q;
  logic [6:0]   bc_addr_q;
  logic [191:0] bc_data_q;
  logic         job_valid_q;
  logic [1:0]   job_res_q;
  logic [1:0]   job_layers_q;
  logic [2:0]   job_scale_q;
  logic [47:0]  job_v_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
      job_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      job_valid_q <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_addr_q <= bc_addr;
    bc_data_q <= bc_data;
    job_res_q <= job_res;
    job_layers_q <= job_layers;
    job_scale_q <= job_scale;
    job_v_q <= job_v;
  end

  // Job slots
  // Jobs alternate between two slots. A slot is rewritten two jobs later, at least two rounds on, when its
  // last group has long left the projection.
  logic [1:0]  slot_res [2];
  logic [1:0]  slot_layers [2];
  logic [2:0]  slot_scale [2];
  logic [47:0] slot_v [2];
  logic        write_slot;
  logic        start_slot;
  logic        queued;
  logic        collecting;
  logic        collect_slot;
  logic [2:0]  group;
  logic        start;
  logic        complete_now;

  always_ff @(posedge clk) begin
    if (job_valid_q) begin
      slot_res[write_slot] <= job_res_q;
      slot_layers[write_slot] <= job_layers_q;
      slot_scale[write_slot] <= job_scale_q;
      slot_v[write_slot] <= job_v_q;
    end
  end

  // A job starts as soon as it arrives or the last group of the previous job is complete, so that it
  // catches a first beat in the next cycle.
  assign start = (queued || job_valid_q) && (!collecting || (complete_now && group == 3'd7));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      start_slot <= 1'b0;
      queued <= 1'b0;
      collecting <= 1'b0;
      collect_slot <= 1'b0;
      group <= 3'd0;
    end else begin
      if (job_valid_q)
        write_slot <= !write_slot;
      if (job_valid_q)
        queued <= queued || !start;
      else
        queued <= queued && !start;
      if (start) begin
        collecting <= 1'b1;
        collect_slot <= start_slot;
        start_slot <= !start_slot;
        group <= 3'd0;
      end else if (complete_now) begin
        collecting <= group != 3'd7;
        group <= group + 3'd1;
      end
    end
  end

  // Collection of one group into the current bank
  // Entry k of group g is covariance entry e = (res * 8 + g) * 10 + k, carried at address e / 3 in slot e mod 3.
  // The ten entries span the four addresses from base_address on.
  logic [8:0]   first_entry;
  logic [6:0]   base_address;
  logic [1:0]   base_slot;
  logic [6:0]   offset;
  logic         beat_hit;
  logic [9:0]   mask;
  logic [63:0]  beat_entry [10];
  logic [9:0]   entry_write;
  logic         collect_bank;
  logic [527:0] bank [2];

  always_comb begin
    first_entry = {4'd0, slot_res[collect_slot], group} * 9'd10;
    base_address = 7'(first_entry / 9'd3);
    base_slot = 2'(first_entry % 9'd3);
    offset = bc_addr_q - base_address;
    beat_hit = bc_valid_q && collecting && offset < 7'd4;
    for (int k = 0; k < 10; k++) begin
      logic [3:0] position;
      position = {2'd0, base_slot} + 4'(k);
      entry_write[k] = beat_hit && offset[1:0] == 2'(position / 4'd3);
      case (position % 4'd3)
        4'd0:    beat_entry[k] = bc_data_q[63:0];
        4'd1:    beat_entry[k] = bc_data_q[127:64];
        default: beat_entry[k] = bc_data_q[191:128];
      endcase
    end
    complete_now = collecting && (mask | entry_write) == 10'h3FF;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (collect_bank == b[0]) begin
        if (entry_write[0])
          bank[b][47:0] <= beat_entry[0][47:0];
        if (entry_write[1])
          bank[b][111:48] <= beat_entry[1];
        if (entry_write[2])
          bank[b][175:112] <= beat_entry[2];
        if (entry_write[3])
          bank[b][239:176] <= beat_entry[3];
        if (entry_write[4])
          bank[b][271:240] <= beat_entry[4][31:0];
        if (entry_write[5])
          bank[b][335:272] <= beat_entry[5];
        if (entry_write[6])
          bank[b][399:336] <= beat_entry[6];
        if (entry_write[7])
          bank[b][431:400] <= beat_entry[7][31:0];
        if (entry_write[8])
          bank[b][495:432] <= beat_entry[8];
        if (entry_write[9])
          bank[b][527:496] <= beat_entry[9][31:0];
      end
    end
  end

  // A complete group waits in its bank for the next grid boundary
  logic        en_q;
  logic [3:0]  phase;
  logic        take;
  logic        pending;
  logic        pending_bank;
  logic        pending_slot;
  logic [2:0]  pending_group;

  assign take = en_q && phase == 4'd15 && pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= 10'd0;
      collect_bank <= 1'b0;
      pending <= 1'b0;
    end else begin
      mask <= complete_now ? 10'd0 : (mask | entry_write);
      if (complete_now)
        collect_bank <= !collect_bank;
      pending <= complete_now || (pending && !take);
    end
  end

  always_ff @(posedge clk) begin
    if (complete_now) begin
      pending_bank <= collect_bank;
      pending_slot <= collect_slot;
      pending_group <= group;
    end
  end

  // Datapath clock
  // It runs while a job is held or a group is in flight, and during reset so that the synchronous resets
  // reach its registers. Before a boundary cycle it stops if a group is partly received and none is waiting,
  // and starts again once that group is complete.
  logic              gclk;
  logic [STAGES-1:0] stage_valid;
  logic              busy;
  logic              hold;
  logic [3:0]        next_phase;

  always_comb begin
    busy = job_valid_q || queued || collecting || pending || stage_valid != '0;
    next_phase = en_q ? phase + 4'd1 : phase;
    hold = next_phase == 4'd15 && (mask | entry_write) != 10'd0 && !complete_now && !pending;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      en_q <= 1'b1;
    else
      en_q <= busy && !hold;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (en_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // Grid and stage tags
  logic        stage_bank [STAGES];
  logic        stage_slot [STAGES];
  logic [1:0]  stage_layers [STAGES];
  logic        stage_first [STAGES];
  logic        stage_last [STAGES];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase <= 4'd0;
      stage_valid <= '0;
    end else begin
      phase <= phase + 4'd1;
      if (phase == 4'd15)
        stage_valid <= {stage_valid[STAGES-2:0], pending};
    end
  end

  always_ff @(posedge gclk) begin
    if (phase == 4'd15) begin
      stage_bank[0] <= pending_bank;
      stage_slot[0] <= pending_slot;
      stage_layers[0] <= slot_layers[pending_slot];
      stage_first[0] <= pending_group == 3'd0;
      stage_last[0] <= pending_group == 3'd7;
      for (int s = 1; s < STAGES; s++) begin
        stage_bank[s] <= stage_bank[s-1];
        stage_slot[s] <= stage_slot[s-1];
        stage_layers[s] <= stage_layers[s-1];
        stage_first[s] <= stage_first[s-1];
        stage_last[s] <= stage_last[s-1];
      end
    end
  end

  // Projection and solver
  logic [26:0] k_re;
  logic [26:0] k_im;
  logic [23:0] group_capacity;

  lane_project u_project (
    .clk          (gclk),
    .phase        (phase),
    .entries      (bank[stage_bank[0]]),
    .v_first      (slot_v[stage_slot[0]]),
    .v_entering   (slot_v[pending_slot]),
    .scale_first  (slot_scale[stage_slot[0]]),
    .layers_first (stage_layers[0]),
    .k_re         (k_re),
    .k_im         (k_im)
  );

  lane_solve u_solve (
    .clk      (gclk),
    .phase    (phase),
    .k_re     (k_re),
    .k_im     (k_im),
    .layers   (stage_layers[3]),
    .capacity (group_capacity)
  );

  // Job accumulator
  logic        done;
  logic [26:0] total;
  logic [26:0] total_next;

  assign done = phase == DONE_PHASE && stage_valid[DONE_STAGE];
  assign total_next = (stage_first[DONE_STAGE] ? 27'd0 : total) + {3'd0, group_capacity};

  always_ff @(posedge gclk) begin
    if (done)
      total <= total_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= en_q && done && stage_last[DONE_STAGE];
  end

  always_ff @(posedge clk) begin
    if (en_q && done && stage_last[DONE_STAGE])
      res_capacity <= total_next[26:7];
  end

  // A second job may wait while the first is collected, never a third
  assert property (@(posedge clk) disable iff (!rst_n) job_valid_q |-> !queued);

  // No entry lands in a bank that holds a group waiting for the datapath or still read by the projection
  assert property (@(posedge clk) disable iff (!rst_n)
    entry_write != 10'd0 |-> !(pending && pending_bank == collect_bank) &&
                             !(stage_valid[0] && stage_bank[0] == collect_bank && phase <= 4'd14));

endmodule
