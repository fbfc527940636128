// Sunshiner-SRS: SRS resource and precoder (SRI/TPMI) selector. Channel estimates are stored, aligned and reduced to
// covariances per resource and group, and a row of LANES candidate lanes evaluates every allowed precoder for the
// scheduler. The top holds only the reset synchronizers and the wiring between the units.
module sunshiner_srs #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Channel ingest, west edge
  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic [127:0] ch_data,
  input  logic [15:0]  ch_noise,
  input  logic [7:0]   ch_tag,
  input  logic         ch_first,
  input  logic         ch_last,

  // Scheduler port, east edge
  input  logic         sch_req_valid,
  output logic         sch_req_ready,
  input  logic         sch_req_op,
  input  logic [7:0]   sch_req_tag,
  input  logic [1:0]   sch_req_num_res,
  input  logic [3:0]   sch_req_four_port,
  input  logic [1:0]   sch_req_max_rank,
  input  logic [1:0]   sch_req_coherence,
  input  logic [1:0]   sch_req_subset,
  input  logic [1:0]   sch_req_rank,
  output logic         sch_rsp_valid,
  output logic [7:0]   sch_rsp_tag,
  output logic [1:0]   sch_rsp_status,
  output logic [1:0]   sch_rsp_sri,
  output logic [4:0]   sch_rsp_tpmi,
  output logic [1:0]   sch_rsp_rank,
  output logic [19:0]  sch_rsp_capacity,

  // Register ring, north edge
  input  logic [5:0]   ring_id,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // Test, south edge
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // Scan chains are stitched after placement; until then the outputs stay low.
  assign scan_out = '0;

  // Resets
  logic core_rst_early_n;
  logic core_rst_sync_n;
  logic ring_rst_early_n;
  logic ring_rst_sync_n;

  reset_sync u_core_rst (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_sync_n)
  );

  reset_sync u_ring_rst (
    .clk         (ring_clk),
    .rst_in_n    (ring_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (ring_rst_early_n),
    .rst_n       (ring_rst_sync_n)
  );

  // Channel ingest
  logic         st_wr_en;
  logic [2:0]   st_wr_bank;
  logic [6:0]   st_wr_addr;
  logic [127:0] st_wr_data;
  logic         ue_valid;
  logic [7:0]   ue_tag;
  logic [1:0]   ue_num_res;
  logic         framing_error;
  logic         store_free;
  logic [1:0]   noise_res;
  logic [2:0]   noise_grp;
  logic [15:0]  noise_value;

  ch_ingest u_ingest (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .rst_early_n   (core_rst_early_n),
    .scan_en       (scan_en),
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

  // Channel store
  logic         st_rd_en;
  logic [2:0]   st_rd_bank;
  logic [6:0]   st_rd_addr;
  logic         st_rd_valid;
  logic [127:0] st_rd_data;
  logic         st_rel_en;
  logic [2:0]   st_rel_bank;

  chan_store u_chan_store (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .wr_en     (st_wr_en),
    .wr_bank   (st_wr_bank),
    .wr_addr   (st_wr_addr),
    .wr_data   (st_wr_data),
    .rd_en     (st_rd_en),
    .rd_bank   (st_rd_bank),
    .rd_addr   (st_rd_addr),
    .rd_valid  (st_rd_valid),
    .rd_data   (st_rd_data),
    .rel_en    (st_rel_en),
    .rel_bank  (st_rel_bank)
  );

  // Alignment and covariance pass
  logic [3:0]   res_free;
  logic         res_start;
  logic         res_done;
  logic [1:0]   res_index;
  logic         pass_busy;
  logic         res_begin;
  logic [1:0]   res_id;
  logic         beat_tag_valid;
  logic         beat_ref;
  logic         beat_last;
  logic [2:0]   beat_group;
  logic [1:0]   beat_res;
  logic         phase_ready;
  logic         grp_drained;
  logic         res_written;
  logic [1:0]   written_res;

  cov_pass u_pass (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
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
    .phase_ready    (phase_ready),
    .grp_drained    (grp_drained),
    .res_written    (res_written),
    .written_res    (written_res)
  );

  // Alignment fit
  logic [3:0]   cfg_kp;
  logic [3:0]   cfg_ki;
  logic         cfg_align_en;
  logic         rot_valid;
  logic         rot_last;
  logic [1:0]   rot_res;
  logic [2:0]   rot_group;
  logic [127:0] rot_data;
  logic [63:0]  align_phase;
  logic [63:0]  align_slope;

  align_fit u_align (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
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
    .rd_valid       (st_rd_valid),
    .rd_data        (st_rd_data),
    .rot_valid      (rot_valid),
    .rot_last       (rot_last),
    .rot_res        (rot_res),
    .rot_group      (rot_group),
    .rot_data       (rot_data),
    .align_phase    (align_phase),
    .align_slope    (align_slope)
  );

  // Covariance engine and store
  logic         cs_wr_valid;
  logic         cs_wr_ready;
  logic [8:0]   cs_wr_entry;
  logic [63:0]  cs_wr_data;
  logic         cs_rd_en;
  logic [6:0]   cs_rd_addr;
  logic         cs_bc_valid;
  logic [191:0] cs_bc_data;

  cov_engine u_cov (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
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
    .wr_valid    (cs_wr_valid),
    .wr_ready    (cs_wr_ready),
    .wr_entry    (cs_wr_entry),
    .wr_data     (cs_wr_data)
  );

  cov_store u_cov_store (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .wr_valid  (cs_wr_valid),
    .wr_ready  (cs_wr_ready),
    .wr_entry  (cs_wr_entry),
    .wr_data   (cs_wr_data),
    .rd_en     (cs_rd_en),
    .rd_addr   (cs_rd_addr),
    .bc_valid  (cs_bc_valid),
    .bc_data   (cs_bc_data)
  );

  // Scheduler port
  logic         req_valid;
  logic         req_pop;
  logic         req_op;
  logic [7:0]   req_tag;
  logic [1:0]   req_num_res;
  logic [3:0]   req_four_port;
  logic [1:0]   req_max_rank;
  logic [1:0]   req_coherence;
  logic [1:0]   req_subset;
  logic [1:0]   req_rank;
  logic         rsp_valid;
  logic [7:0]   rsp_tag;
  logic [1:0]   rsp_status;
  logic [1:0]   rsp_sri;
  logic [4:0]   rsp_tpmi;
  logic [1:0]   rsp_rank;
  logic [19:0]  rsp_capacity;

  sched_port u_sched (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .rst_early_n       (core_rst_early_n),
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

  // Sequencer and capacity store
  logic               lane_bc_valid;
  logic [6:0]         lane_bc_addr;
  logic [191:0]       lane_bc_data;
  logic [LANES-1:0]   job_valid;
  logic [1:0]         job_res;
  logic [1:0]         job_layers;
  logic [2:0]         job_scale;
  logic [47:0]        job_v;
  logic [LANES-1:0]   lane_res_valid;
  logic [20*LANES-1:0] lane_res_capacity;
  logic               cap_req;
  logic               cap_we;
  logic [7:0]         cap_addr;
  logic [31:0]        cap_wdata;
  logic               cap_rd_valid;
  logic [31:0]        cap_rd_data;
  logic [3:0]         status_flags;
  logic [15:0]        ue_count;
  logic [23:0]        error_count;
  logic [15:0]        response_count;

  search_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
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

  cap_store u_cap_store (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .req       (cap_req),
    .we        (cap_we),
    .addr      (cap_addr),
    .wdata     (cap_wdata),
    .rd_valid  (cap_rd_valid),
    .rd_data   (cap_rd_data)
  );

  // Candidate lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cand_lane u_lane (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .scan_en      (scan_en),
      .job_valid    (job_valid[lane]),
      .job_res      (job_res),
      .job_layers   (job_layers),
      .job_scale    (job_scale),
      .job_v        (job_v),
      .bc_valid     (lane_bc_valid),
      .bc_addr      (lane_bc_addr),
      .bc_data      (lane_bc_data),
      .res_valid    (lane_res_valid[lane]),
      .res_capacity (lane_res_capacity[20*lane +: 20])
    );
  end

  // Register ring node
  ring_node #(
    .LANES (LANES)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_id        (ring_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_align_en   (cfg_align_en),
    .status_flags   (status_flags),
    .ue_count       (ue_count),
    .error_count    (error_count),
    .response_count (response_count),
    .align_phase    (align_phase),
    .align_slope    (align_slope)
  );

endmodule
