// Covariance engine: the 10 unique products h_i conj(h_j) of each derotated beat, summed over the 32 receive ports
// of a group. Four complex multiply-accumulate units take a beat in three cycles, elements 0 to 3, 4 to 7, then 8
// and 9. After the last beat of a group the 10 sums are rounded one by one into a two-entry queue in front of the
// covariance-store write port, element 0 carrying the group's noise variance in its imaginary half. The pass starts
// the next group only once the sums have left the accumulators.

module cov_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Pass control and beats
  //   pass_busy     a UE is in the pass (clock enable of the datapath)
  //   rot_*         derotated beats from align_fit, at most one every 3 cycles
  //   grp_drained   pulse: the group's 10 sums have left the accumulators, which are free for the next group
  //   res_written   pulse: the store took the last entry of resource written_res
  input  logic         pass_busy,
  input  logic         rot_valid,
  input  logic         rot_last,
  input  logic [1:0]   rot_res,
  input  logic [2:0]   rot_group,
  input  logic [127:0] rot_data,
  output logic         grp_drained,
  output logic         res_written,
  output logic [1:0]   written_res,

  // Noise variance of the group being summed, from the ingest's registers
  output logic [1:0]   noise_res,
  output logic [2:0]   noise_grp,
  input  logic [15:0]  noise_value,

  // Covariance-store write port
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [8:0]   wr_entry,
  output logic [63:0]  wr_data
);

  localparam int MACS = 4;
  localparam int ELEMENTS = 10;

  // Datapath clock
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pass_busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Beat register. The four samples rotate by one place a cycle and sample 3 is also held apart, so that each unit
  // reads fixed registers: unit 0 squares r0, unit 1 takes (r0, r1), unit 2 (r0, r2) and unit 3 (r3, sample 3).
  //   phase 0: (0,0) (0,1) (0,2) (3,3)
  //   phase 1: (1,1) (1,2) (1,3) (0,3)
  //   phase 2: (2,2) (2,3)
  // Units 0 to 2 each have their own copy of r0, which the multipliers load heavily.
  logic [31:0] sample [4];
  logic [31:0] sample_head [3];
  logic [31:0] sample_last;
  logic        beat_last;
  logic        fresh;
  logic [2:0]  phase;

  always_ff @(posedge gated_clk) begin
    if (rot_valid) begin
      for (int m = 0; m < 4; m++) begin
        sample[m] <= rot_data[32 * m +: 32];
      end
      for (int k = 0; k < 3; k++) begin
        sample_head[k] <= rot_data[31:0];
      end
      sample_last <= rot_data[96 +: 32];
      beat_last <= rot_last;
    end else begin
      for (int m = 0; m < 4; m++) begin
        sample[m] <= sample[(m + 1) % 4];
      end
      for (int k = 0; k < 3; k++) begin
        sample_head[k] <= sample[1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      noise_res <= 2'd0;
      noise_grp <= 3'd0;
    end else if (rot_valid && fresh) begin
      noise_res <= rot_res;
      noise_grp <= rot_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'b000;
      fresh <= 1'b1;
    end else begin
      phase <= {phase[1:0], rot_valid};
      if (rot_valid) begin
        fresh <= rot_last;
      end
    end
  end

  // Real products of h_i conj(h_j): II and QQ form the real part, QI and IQ the imaginary part. Unit 0 squares,
  // so its imaginary part is zero.
  logic signed [15:0] i_part [MACS];
  logic signed [15:0] q_part [MACS];
  logic signed [15:0] j_i_part [MACS];
  logic signed [15:0] j_q_part [MACS];
  logic signed [31:0] prod_ii [MACS];
  logic signed [31:0] prod_qq [MACS];
  logic signed [31:0] prod_qi [MACS];
  logic signed [31:0] prod_iq [MACS];
  logic [2:0]         prod_phase;
  logic               prod_last;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      i_part[k] = sample_head[k][15:0];
      q_part[k] = sample_head[k][31:16];
      j_i_part[k] = sample[k][15:0];
      j_q_part[k] = sample[k][31:16];
    end
    i_part[3] = sample[3][15:0];
    q_part[3] = sample[3][31:16];
    j_i_part[3] = sample_last[15:0];
    j_q_part[3] = sample_last[31:16];
  end

  always_ff @(posedge gated_clk) begin
    prod_ii[0] <= i_part[0] * i_part[0];
    prod_qq[0] <= q_part[0] * q_part[0];
    for (int k = 1; k < MACS; k++) begin
      prod_ii[k] <= i_part[k] * j_i_part[k];
      prod_qq[k] <= q_part[k] * j_q_part[k];
      prod_qi[k] <= q_part[k] * j_i_part[k];
      prod_iq[k] <= i_part[k] * j_q_part[k];
    end
    prod_last <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_phase <= 3'b000;
    end else begin
      prod_phase <= phase;
    end
  end

  // Accumulators. The real parts of all 10 elements and the imaginary parts of the 7 off-diagonal ones (1, 2, 3,
  // 5, 6, 8, 9 in that order; element 9 is a square too but shares unit 3) are summed, one adder for each unit.
  // They are cleared once drained, so that a group starts from zero without a load select in the adder path.
  logic signed [37:0] acc_re [ELEMENTS];
  logic signed [37:0] acc_im [7];
  logic signed [37:0] held_re [MACS];
  logic signed [37:0] held_im [MACS];
  logic signed [37:0] sum_re [MACS];
  logic signed [37:0] sum_im [MACS];
  logic               acc_clear;

  always_comb begin
    if (prod_phase[1]) begin
      held_re[0] = acc_re[4];
      held_re[1] = acc_re[5];
      held_re[2] = acc_re[6];
      held_re[3] = acc_re[3];
      held_im[1] = acc_im[3];
      held_im[2] = acc_im[4];
      held_im[3] = acc_im[2];
    end else if (prod_phase[2]) begin
      held_re[0] = acc_re[7];
      held_re[1] = acc_re[8];
      held_re[2] = acc_re[2];
      held_re[3] = acc_re[9];
      held_im[1] = acc_im[5];
      held_im[2] = acc_im[1];
      held_im[3] = acc_im[6];
    end else begin
      held_re[0] = acc_re[0];
      held_re[1] = acc_re[1];
      held_re[2] = acc_re[2];
      held_re[3] = acc_re[9];
      held_im[1] = acc_im[0];
      held_im[2] = acc_im[1];
      held_im[3] = acc_im[6];
    end
    held_im[0] = 38'sd0;
    for (int k = 0; k < MACS; k++) begin
      sum_re[k] = held_re[k] + 38'(prod_ii[k]) + 38'(prod_qq[k]);
    end
    sum_im[0] = 38'sd0;
    for (int k = 1; k < MACS; k++) begin
      sum_im[k] = held_im[k] + 38'(prod_qi[k]) - 38'(prod_iq[k]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || acc_clear) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        acc_re[e] <= 38'sd0;
      end
      for (int e = 0; e < 7; e++) begin
        acc_im[e] <= 38'sd0;
      end
    end else begin
      if (prod_phase[0]) begin
        acc_re[0] <= sum_re[0];
        acc_re[1] <= sum_re[1];
        acc_re[2] <= sum_re[2];
        acc_re[9] <= sum_re[3];
        acc_im[0] <= sum_im[1];
        acc_im[1] <= sum_im[2];
        acc_im[6] <= sum_im[3];
      end
      if (prod_phase[1]) begin
        acc_re[4] <= sum_re[0];
        acc_re[5] <= sum_re[1];
        acc_re[6] <= sum_re[2];
        acc_re[3] <= sum_re[3];
        acc_im[3] <= sum_im[1];
        acc_im[4] <= sum_im[2];
        acc_im[2] <= sum_im[3];
      end
      if (prod_phase[2]) begin
        acc_re[7] <= sum_re[0];
        acc_re[8] <= sum_re[1];
        acc_im[5] <= sum_im[1];
      end
    end
  end

  // Drain: round the sums in element order into the queue, one element a cycle while the queue has room
  logic [ELEMENTS-1:0] drain_pick;
  logic                draining;
  logic [8:0]          drain_entry;
  logic [1:0]          drain_res;
  logic                drain_res_end;
  logic                drain_push;
  logic                queue_full;
  logic [4:0]          group_index;

  assign group_index = {noise_res, noise_grp};
  assign draining = drain_pick != '0;
  assign drain_push = draining && !queue_full;
  assign drain_res_end = drain_pick[9] && noise_grp == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pick <= '0;
      grp_drained <= 1'b0;
    end else begin
      if (prod_phase[2] && prod_last) begin
        drain_pick <= ELEMENTS'(1);
      end else if (drain_push) begin
        drain_pick <= drain_pick << 1;
      end
      grp_drained <= drain_push && drain_pick[9];
    end
  end

  assign acc_clear = grp_drained;

  always_ff @(posedge gated_clk) begin
    if (prod_phase[2] && prod_last) begin
      drain_entry <= {group_index, 3'b000} + {3'b000, group_index, 1'b0};
      drain_res <= noise_res;
    end else if (drain_push) begin
      drain_entry <= drain_entry + 9'd1;
    end
  end

  // Noise of the group, held from its first beat
  logic [15:0] noise;

  always_ff @(posedge gated_clk) begin
    noise <= noise_value;
  end

  // Rounding to the store format, (acc + 32) >>> 6 in each half
  logic signed [37:0] drain_re;
  logic signed [37:0] drain_im;
  logic [31:0]        round_re;
  logic [31:0]        round_im;
  logic [63:0]        drain_data;

  // One-hot select, so that no decode sits in front of the rounding
  always_comb begin
    drain_re = 38'sd0;
    for (int e = 0; e < ELEMENTS; e++) begin
      drain_re = drain_re | (drain_pick[e] ? acc_re[e] : 38'sd0);
    end
    drain_im = (drain_pick[1] ? acc_im[0] : 38'sd0) | (drain_pick[2] ? acc_im[1] : 38'sd0)
               | (drain_pick[3] ? acc_im[2] : 38'sd0) | (drain_pick[5] ? acc_im[3] : 38'sd0)
               | (drain_pick[6] ? acc_im[4] : 38'sd0) | (drain_pick[8] ? acc_im[5] : 38'sd0)
               | (drain_pick[9] ? acc_im[6] : 38'sd0);
  end

  assign round_re = 32'((drain_re + 38'sd32) >>> 6);
  assign round_im = 32'((drain_im + 38'sd32) >>> 6);
  assign drain_data = {drain_pick[0] ? {16'h0000, noise} : round_im, round_re};

  // Two-entry queue in front of the write port, so that wr_ready reaches only the queue pointers
  logic [63:0] queue_data [2];
  logic [8:0]  queue_entry [2];
  logic [1:0]  queue_res [2];
  logic [1:0]  queue_res_end;
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic        queue_pop;

  assign queue_full = queue_count == 2'd2;
  assign queue_pop = wr_valid && wr_ready;

  always_ff @(posedge gated_clk) begin
    if (drain_push) begin
      queue_data[queue_tail] <= drain_data;
      queue_entry[queue_tail] <= drain_entry;
      queue_res[queue_tail] <= drain_res;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= 2'd0;
      queue_res_end <= 2'b00;
      res_written <= 1'b0;
      written_res <= 2'd0;
    end else begin
      if (drain_push) begin
        queue_tail <= !queue_tail;
        queue_res_end[queue_tail] <= drain_res_end;
      end
      if (queue_pop) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + 2'(drain_push) - 2'(queue_pop);
      res_written <= queue_pop && queue_res_end[queue_head];
      if (queue_pop && queue_res_end[queue_head]) begin
        written_res <= queue_res[queue_head];
      end
    end
  end

  assign wr_valid = queue_count != 2'd0;
  assign wr_entry = queue_entry[queue_head];
  assign wr_data = queue_data[queue_head];

  // Beats arrive at most one every 3 cycles, and never while the accumulators hold a finished group
  beat_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rot_valid |-> phase[1:0] == 2'b00);

  no_beat_while_draining: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rot_valid |-> !draining && !(prod_phase[2] && prod_last) && !(phase[2] && beat_last) && !(phase[1] && beat_last));

endmodule
