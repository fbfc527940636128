// Channel ingest: takes the estimator's beats, checks the UE framing and writes each beat into the channel store.
// Framing and ch_ready are decided from the pins in the cycle of the beat, so that ch_ready falls in the cycle after
// ch_last and a dropped UE releases its first bank before the next UE's first write reaches the store. Beats are
// registered at the pins and again in front of the store, and the noise variance of each resource and group is kept
// for the covariance engine.

module ch_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,

  // Estimator
  input  logic         ch_valid,
  input  logic [127:0] ch_data,
  input  logic [15:0]  ch_noise,
  input  logic [7:0]   ch_tag,
  input  logic         ch_first,
  input  logic         ch_last,
  output logic         ch_ready,

  // Channel-store write port
  output logic         st_wr_en,
  output logic [2:0]   st_wr_bank,
  output logic [6:0]   st_wr_addr,
  output logic [127:0] st_wr_data,

  // UE hand-over
  output logic         ue_valid,
  output logic [7:0]   ue_tag,
  output logic [1:0]   ue_num_res,
  output logic         framing_error,
  input  logic         store_free,

  // Noise variance lookup
  input  logic [1:0]   noise_res,
  input  logic [2:0]   noise_grp,
  output logic [15:0]  noise_value
);

  // Framing state
  logic        in_ue;
  logic [9:0]  count;
  logic [7:0]  tag;
  logic        ue_waiting;
  logic        error_second;

  // Decisions on the beat at the pins
  logic take;
  logic start;
  logic cont;
  logic full;
  logic complete;
  logic drop_current;
  logic drop_new;
  logic cut;
  logic drop_ue;

  assign take = ch_valid && ch_ready;
  assign start = take && ch_first;
  assign cont = take && !ch_first && in_ue;
  assign full = count == 10'd1023;
  assign complete = cont && ch_last && count[7:0] == 8'hff;
  assign drop_current = cont && (ch_last ? !complete : full);
  assign drop_new = start && ch_last;
  assign cut = start && in_ue;
  assign drop_ue = cut || drop_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ue <= 1'b0;
      count <= 10'd0;
      tag <= 8'd0;
      ue_waiting <= 1'b0;
      framing_error <= 1'b0;
      error_second <= 1'b0;
    end else begin
      if (take) begin
        in_ue <= (start || cont) && !ch_last && !(cont && full);
      end
      if (start) begin
        count <= 10'd1;
        tag <= ch_tag;
      end else if (cont) begin
        count <= count + 10'd1;
      end
      if (complete) begin
        ue_waiting <= 1'b1;
      end else if (store_free) begin
        ue_waiting <= 1'b0;
      end
      // A beat that cuts a UE short and is itself a one-beat UE drops two UEs, counted in two cycles
      framing_error <= cut || drop_current || drop_new || error_second;
      error_second <= cut && drop_new;
    end
  end

  // Ready: falls after any ch_last, and rises again at once unless a complete UE waits for the pass
  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      ch_ready <= 1'b0;
    end else if (ch_ready) begin
      ch_ready <= !(ch_valid && ch_last);
    end else begin
      ch_ready <= !ue_waiting || store_free;
    end
  end

  // Datapath clock
  logic s0_write;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ch_ready || s0_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Pin register
  logic [127:0] s0_data;
  logic [15:0]  s0_noise;
  logic [9:0]   s0_index;
  logic         s0_complete;

  always_ff @(posedge gated_clk) begin
    s0_data <= ch_data;
    s0_noise <= ch_noise;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_write <= 1'b0;
      s0_complete <= 1'b0;
      s0_index <= 10'd0;
    end else begin
      s0_write <= (start && !drop_new) || (cont && !drop_current);
      s0_complete <= complete;
      s0_index <= start ? 10'd0 : count;
    end
  end

  // Store write register: bank {resource, group[2]}, word {group[1:0], receive port}. The beats of a UE that
  // the beat at the pins drops are never written, because the pass releases the first bank in the next cycle and
  // a later write of that bank's last word would leave it marked unread.
  always_ff @(posedge gated_clk) begin
    st_wr_data <= s0_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_wr_en <= 1'b0;
      st_wr_bank <= 3'd0;
      st_wr_addr <= 7'd0;
      ue_valid <= 1'b0;
      ue_num_res <= 2'd0;
      ue_tag <= 8'd0;
    end else begin
      st_wr_en <= s0_write && !drop_ue;
      st_wr_bank <= s0_index[9:7];
      st_wr_addr <= s0_index[6:0];
      ue_valid <= s0_complete;
      if (s0_complete) begin
        ue_num_res <= s0_index[9:8];
        ue_tag <= tag;
      end
    end
  end

  // Noise variance of each resource and group, taken on receive port 0
  logic [15:0] noise [32];

  always_ff @(posedge gated_clk) begin
    if (s0_write && s0_index[4:0] == 5'd0) begin
      noise[s0_index[9:5]] <= s0_noise;
    end
  end

  assign noise_value = noise[{noise_res, noise_grp}];

  // Two drops in one beat never meet a third in the next cycle, because ch_ready is low then
  double_drop_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    error_second |-> !(cut || drop_current || drop_new));

endmodule
