// Alignment fit of each non-reference resource against the reference resource.
// For every receive port the pass delivers the reference beat and then the resource beat. We correlate the two over
// the group, block-normalize the sum and take its angle with a three-stage CORDIC; the loop filter then predicts the
// next group's phase, and its sine and cosine go to the derotator for that group's beats. Beats of the reference
// resource pass the derotator at phase 0, which leaves them unchanged.

module align_fit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   cfg_kp,
  input  logic [3:0]   cfg_ki,
  input  logic         cfg_align_en,

  // Pass control from cov_pass
  //   pass_busy    a UE is in the pass (clock enable of the datapath)
  //   res_begin    pulse: resource res_id starts, phase and slope return to 0 and CONFIG is latched;
  //                resource 0 also starts a new UE and clears the pass's final phases and slopes
  //   beat_tag_*   tag of the beat in the channel-store read register, in the cycle of rd_valid:
  //                beat_ref marks a reference beat that only feeds the correlator, beat_last the last
  //                resource beat of a group
  //   phase_ready  pulse: the derotator holds the phase of the next group of the resource
  input  logic         pass_busy,
  input  logic         res_begin,
  input  logic [1:0]   res_id,
  input  logic         beat_tag_valid,
  input  logic         beat_ref,
  input  logic         beat_last,
  input  logic [2:0]   beat_group,
  input  logic [1:0]   beat_res,
  output logic         phase_ready,

  // Channel-store read register
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  // Derotated beats to cov_engine, at most one every 3 cycles; rot_data is stable in the cycle of rot_valid
  output logic         rot_valid,
  output logic         rot_last,
  output logic [1:0]   rot_res,
  output logic [2:0]   rot_group,
  output logic [127:0] rot_data,

  // Final phase p_8 and slope v_8 of resource r in [16r+15:16r], of the last completed pass
  output logic [63:0]  align_phase,
  output logic [63:0]  align_slope
);

  localparam logic [15:0] ANGLE [12] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };
  localparam logic signed [15:0] UNIT = 16'sd16384;
  localparam logic signed [31:0] HALF_LSB = 32'sd8192;

  // Datapath clock
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pass_busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Beat registers. The low half of each beat is multiplied first, and the high half moves into its place for the
  // second cycle, so that every multiplier reads a register without a select in front of it.
  logic        take_ref;
  logic        take_beat;
  logic [63:0] ref_low;
  logic [63:0] ref_high;
  logic [63:0] cur_low;
  logic [63:0] cur_high;
  logic        cur_last;
  logic [2:0]  cur_group;
  logic [1:0]  cur_res;
  logic        cur_pair;
  logic        first_half;
  logic        second_half;

  assign take_ref = rd_valid && beat_ref;
  assign take_beat = rd_valid && !beat_ref;
  assign cur_pair = cur_res != 2'd0;

  always_ff @(posedge gated_clk) begin
    if (take_ref) begin
      ref_low <= rd_data[63:0];
      ref_high <= rd_data[127:64];
    end else if (first_half) begin
      ref_low <= ref_high;
    end
    if (take_beat) begin
      cur_low <= rd_data[63:0];
      cur_high <= rd_data[127:64];
      cur_last <= beat_last;
      cur_group <= beat_group;
      cur_res <= beat_res;
    end else if (first_half) begin
      cur_low <= cur_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_half <= 1'b0;
      second_half <= 1'b0;
    end else begin
      first_half <= take_beat;
      second_half <= first_half;
    end
  end

  // Two transmit ports a cycle, 0 and 1 first
  logic [63:0] half_beat;
  logic [63:0] half_ref;

  assign half_beat = cur_low;
  assign half_ref = ref_low;

  // Products: derotation with its rounding constant, and the correlation terms
  logic signed [15:0] coef_cos;
  logic signed [15:0] coef_sin;
  logic signed [31:0] rot_i_sum [2];
  logic signed [31:0] rot_q_sum [2];
  logic signed [32:0] corr_re_term [2];
  logic signed [32:0] corr_im_term [2];
  logic               prod_first;
  logic               prod_second;

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 2; s++) begin
      rot_i_sum[s] <= $signed(half_beat[32 * s +: 16]) * coef_cos + $signed(half_beat[32 * s + 16 +: 16]) * coef_sin
                      + HALF_LSB;
      rot_q_sum[s] <= $signed(half_beat[32 * s + 16 +: 16]) * coef_cos - $signed(half_beat[32 * s +: 16]) * coef_sin
                      + HALF_LSB;
      corr_re_term[s] <= $signed(half_ref[32 * s +: 16]) * $signed(half_beat[32 * s +: 16])
                         + $signed(half_ref[32 * s + 16 +: 16]) * $signed(half_beat[32 * s + 16 +: 16]);
      corr_im_term[s] <= $signed(half_ref[32 * s +: 16]) * $signed(half_beat[32 * s + 16 +: 16])
                         - $signed(half_ref[32 * s + 16 +: 16]) * $signed(half_beat[32 * s +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_first <= 1'b0;
      prod_second <= 1'b0;
    end else begin
      prod_first <= first_half;
      prod_second <= second_half;
    end
  end

  // Derotator output: shift by 14 and saturate
  function automatic logic [15:0] saturate(logic signed [31:0] sum);
    logic signed [17:0] shifted;
    shifted = 18'(sum >>> 14);
    if (shifted > 18'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  logic [63:0] rot_pair;

  assign rot_pair = {saturate(rot_q_sum[1]), saturate(rot_i_sum[1]), saturate(rot_q_sum[0]), saturate(rot_i_sum[0])};

  always_ff @(posedge gated_clk) begin
    if (prod_first) begin
      rot_data[63:0] <= rot_pair;
    end
    if (prod_second) begin
      rot_data[127:64] <= rot_pair;
      rot_last <= cur_last;
      rot_res <= cur_res;
      rot_group <= cur_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= prod_second;
    end
  end

  // Correlation sum over the group. The sum is cleared once the normalization has taken it, so that the adder
  // path carries no load select.
  logic signed [39:0] corr_re_sum;
  logic signed [39:0] corr_im_sum;
  logic               sum_valid;
  logic [2:0]         sum_group;
  logic [1:0]         sum_res;
  logic               sum_add;

  assign sum_add = (prod_first || prod_second) && cur_pair;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || res_begin || sum_valid) begin
      corr_re_sum <= 40'sd0;
      corr_im_sum <= 40'sd0;
    end else if (sum_add) begin
      corr_re_sum <= corr_re_sum + 40'(corr_re_term[0]) + 40'(corr_re_term[1]);
      corr_im_sum <= corr_im_sum + 40'(corr_im_term[0]) + 40'(corr_im_term[1]);
    end
    if (prod_second && cur_last) begin
      sum_group <= cur_group;
      sum_res <= cur_res;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sum_add && prod_second && cur_last;
    end
  end

  // Block normalization, first step: shift that brings the larger magnitude to 17 bits
  function automatic logic [5:0] bit_length(logic [39:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 40; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  logic [39:0]        mag_re;
  logic [39:0]        mag_im;
  logic [5:0]         mag_length;
  logic signed [39:0] norm_re;
  logic signed [39:0] norm_im;
  logic [4:0]         norm_shift;
  logic               norm_valid;
  logic [2:0]         norm_group;
  logic [1:0]         norm_res;

  assign mag_re = corr_re_sum[39] ? 40'(-corr_re_sum) : 40'(corr_re_sum);
  assign mag_im = corr_im_sum[39] ? 40'(-corr_im_sum) : 40'(corr_im_sum);
  assign mag_length = bit_length(mag_re | mag_im);

  // The stage registers from here to the angle load in every cycle; the valid bits tell which cycle counts
  always_ff @(posedge gated_clk) begin
    norm_re <= corr_re_sum;
    norm_im <= corr_im_sum;
    norm_shift <= mag_length > 6'd17 ? 5'(mag_length - 6'd17) : 5'd0;
    norm_group <= sum_group;
    norm_res <= sum_res;
  end

  // Block normalization, second step: the correlation register, where the alignment bound starts
  logic signed [17:0] corr_x;
  logic signed [17:0] corr_y;
  logic               corr_valid;
  logic [2:0]         corr_group;
  logic [1:0]         corr_res;

  always_ff @(posedge gated_clk) begin
    corr_x <= 18'(norm_re >>> norm_shift);
    corr_y <= 18'(norm_im >>> norm_shift);
    corr_group <= norm_group;
    corr_res <= norm_res;
  end

  // CORDIC, four iterations a stage
  logic signed [19:0] s1_x [5];
  logic signed [19:0] s1_y [5];
  logic [15:0]        s1_z [5];
  logic signed [19:0] s2_x [5];
  logic signed [19:0] s2_y [5];
  logic [15:0]        s2_z [5];
  logic signed [19:0] s3_x [5];
  logic signed [19:0] s3_y [5];
  logic [15:0]        s3_z [5];
  logic signed [19:0] k1_x;
  logic signed [19:0] k1_y;
  logic [15:0]        k1_z;
  logic signed [19:0] k2_x;
  logic signed [19:0] k2_y;
  logic [15:0]        k2_z;
  logic [15:0]        angle;
  logic               k1_valid;
  logic               k2_valid;
  logic               angle_valid;
  logic [2:0]         k1_group;
  logic [2:0]         k2_group;
  logic [2:0]         angle_group;

  // Left half-plane turned by half a turn
  assign s1_x[0] = corr_x[17] ? -20'(corr_x) : 20'(corr_x);
  assign s1_y[0] = corr_x[17] ? -20'(corr_y) : 20'(corr_y);
  assign s1_z[0] = corr_x[17] ? 16'h8000 : 16'h0000;

  assign s2_x[0] = k1_x;
  assign s2_y[0] = k1_y;
  assign s2_z[0] = k1_z;
  assign s3_x[0] = k2_x;
  assign s3_y[0] = k2_y;
  assign s3_z[0] = k2_z;

  for (genvar i = 0; i < 4; i++) begin : g_iteration
    assign s1_x[i + 1] = s1_y[i][19] ? s1_x[i] - (s1_y[i] >>> i) : s1_x[i] + (s1_y[i] >>> i);
    assign s1_y[i + 1] = s1_y[i][19] ? s1_y[i] + (s1_x[i] >>> i) : s1_y[i] - (s1_x[i] >>> i);
    assign s1_z[i + 1] = s1_y[i][19] ? s1_z[i] - ANGLE[i] : s1_z[i] + ANGLE[i];
    assign s2_x[i + 1] = s2_y[i][19] ? s2_x[i] - (s2_y[i] >>> (i + 4)) : s2_x[i] + (s2_y[i] >>> (i + 4));
    assign s2_y[i + 1] = s2_y[i][19] ? s2_y[i] + (s2_x[i] >>> (i + 4)) : s2_y[i] - (s2_x[i] >>> (i + 4));
    assign s2_z[i + 1] = s2_y[i][19] ? s2_z[i] - ANGLE[i + 4] : s2_z[i] + ANGLE[i + 4];
    assign s3_x[i + 1] = s3_y[i][19] ? s3_x[i] - (s3_y[i] >>> (i + 8)) : s3_x[i] + (s3_y[i] >>> (i + 8));
    assign s3_y[i + 1] = s3_y[i][19] ? s3_y[i] + (s3_x[i] >>> (i + 8)) : s3_y[i] - (s3_x[i] >>> (i + 8));
    assign s3_z[i + 1] = s3_y[i][19] ? s3_z[i] - ANGLE[i + 8] : s3_z[i] + ANGLE[i + 8];
  end

  always_ff @(posedge gated_clk) begin
    k1_x <= s1_x[4];
    k1_y <= s1_y[4];
    k1_z <= s1_z[4];
    k1_group <= corr_group;
    k2_x <= s2_x[4];
    k2_y <= s2_y[4];
    k2_z <= s2_z[4];
    k2_group <= k1_group;
    angle <= s3_z[4];
    angle_group <= k2_group;
  end

  // Phase detector and loop filter
  logic [3:0]         kp;
  logic [3:0]         ki;
  logic               align_en;
  logic [15:0]        phase;
  logic [15:0]        slope;
  logic signed [15:0] phase_error;
  logic [15:0]        slope_next;
  logic [15:0]        phase_next;
  logic [1:0]         loop_res;
  logic               table_load;
  logic [3:0]         table_group;
  logic [63:0]        pass_phase;
  logic [63:0]        pass_slope;

  assign phase_error = angle - phase;
  assign slope_next = slope + 16'(phase_error >>> ki);
  assign phase_next = phase + slope_next + 16'(phase_error >>> kp);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      kp <= 4'd2;
      ki <= 4'd5;
      align_en <= 1'b1;
      phase <= 16'h0000;
      slope <= 16'h0000;
      loop_res <= 2'd0;
      table_group <= 4'd0;
      pass_phase <= '0;
      pass_slope <= '0;
    end else if (res_begin) begin
      kp <= cfg_kp;
      ki <= cfg_ki;
      align_en <= cfg_align_en;
      phase <= 16'h0000;
      slope <= 16'h0000;
      loop_res <= res_id;
      table_group <= 4'd0;
      if (res_id == 2'd0) begin
        pass_phase <= '0;
        pass_slope <= '0;
      end
    end else if (angle_valid) begin
      // The loop stays at zero phase and slope while alignment is off
      if (align_en) begin
        phase <= phase_next;
        slope <= slope_next;
      end
      table_group <= 4'(angle_group) + 4'd1;
      // One word for each resource, written under a constant index: a part-select at a variable base on
      // the left-hand side reached the mutant simulation as a select at a negative base, which read as 0
      if (angle_group == 3'd7) begin
        for (int r = 0; r < 4; r++) begin
          if (loop_res == 2'(r)) begin
            pass_phase[16 * r +: 16] <= align_en ? phase_next : 16'h0000;
            pass_slope[16 * r +: 16] <= align_en ? slope_next : 16'h0000;
          end
        end
      end
    end
  end

  // Final words of the last completed pass. The pass's words move here when pass_busy falls, so that a read
  // during the next pass still returns the last completed one. The gated clock stops with pass_busy, so these
  // registers run on the free clock.
  logic pass_busy_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_busy_delayed <= 1'b0;
      align_phase <= '0;
      align_slope <= '0;
    end else begin
      pass_busy_delayed <= pass_busy;
      if (pass_busy_delayed && !pass_busy) begin
        align_phase <= pass_phase;
        align_slope <= pass_slope;
      end
    end
  end

  // Sine and cosine table
  logic [14:0] table_low;
  logic [14:0] table_high;
  logic [14:0] sine_low;
  logic [14:0] sine_high;
  logic [1:0]  quadrant;
  logic        sine_valid;
  logic [3:0]  sine_group;

  sincos_table u_sincos_table (
    .n    (phase[13:6]),
    .low  (table_low),
    .high (table_high)
  );

  always_ff @(posedge gated_clk) begin
    if (table_load) begin
      sine_low <= table_low;
      sine_high <= table_high;
      quadrant <= phase[15:14];
      sine_group <= table_group;
    end
  end

  // Derotator coefficients
  logic signed [15:0] pos_low;
  logic signed [15:0] pos_high;
  logic [3:0]         coef_group;
  logic [1:0]         coef_res;

  assign pos_low = 16'(sine_low);
  assign pos_high = 16'(sine_high);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      coef_cos <= UNIT;
      coef_sin <= 16'sd0;
      coef_group <= 4'd0;
      coef_res <= 2'd0;
    end else if (sine_valid) begin
      case (quadrant)
        2'd0: begin
          coef_sin <= pos_low;
          coef_cos <= pos_high;
        end
        2'd1: begin
          coef_sin <= pos_high;
          coef_cos <= -pos_low;
        end
        2'd2: begin
          coef_sin <= -pos_low;
          coef_cos <= -pos_high;
        end
        default: begin
          coef_sin <= -pos_high;
          coef_cos <= pos_low;
        end
      endcase
      coef_group <= sine_group;
      coef_res <= loop_res;
    end
  end

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      corr_valid <= 1'b0;
      k1_valid <= 1'b0;
      k2_valid <= 1'b0;
      angle_valid <= 1'b0;
      table_load <= 1'b0;
      sine_valid <= 1'b0;
      phase_ready <= 1'b0;
    end else begin
      norm_valid <= sum_valid;
      corr_valid <= norm_valid;
      k1_valid <= corr_valid;
      k2_valid <= k1_valid;
      angle_valid <= k2_valid;
      table_load <= res_begin || angle_valid;
      sine_valid <= table_load;
      phase_ready <= sine_valid;
    end
  end

  // The checks below relate registers of several units, which hold any value until the first reset has
  // reached them, so they wait for it. Only the assertions read this flag.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Every beat leaves the read register with its tag
  beat_tag_aligned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1)
    rd_valid == beat_tag_valid);

  // Alignment bound: the phase predicted from a group's correlation is in the derotator 6 cycles after the
  // correlation register took that correlation
  alignment_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(corr_valid, 6) && $past(rst_n, 6) && $past(rst_n, 5) && $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2)
      && $past(rst_n, 1) |->
      phase_ready && coef_group == 4'($past(corr_group, 6)) + 4'd1 && coef_res == $past(corr_res, 6));

  // No beat is derotated with the phase of an earlier group, and reference beats pass at phase 0
  derotation_phase: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (first_half || second_half) && cur_pair |-> coef_res == cur_res && coef_group == 4'(cur_group));

  reference_unrotated: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (first_half || second_half) && !cur_pair |-> coef_cos == UNIT && coef_sin == 16'sd0);

  // A resource beat every 3 cycles at most, and no reference beat while the halves move
  beat_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take_beat |-> !first_half && !second_half);

  reference_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take_ref |-> !first_half);

  // A resource starts only once the loop is idle
  loop_idle_at_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    res_begin |-> !(sum_valid || norm_valid || corr_valid || k1_valid || k2_valid || angle_valid));

endmodule
