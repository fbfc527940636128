// Top with an unreset ring_out_valid register, which the four-state reset check must reject

module sunshiner_srs (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic [127:0] ch_data,
  input  logic [15:0]  ch_noise,
  input  logic [7:0]   ch_tag,
  input  logic         ch_first,
  input  logic         ch_last,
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
  input  logic [5:0]   ring_id,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  assign scan_out = '0;
  assign {sch_rsp_tag, sch_rsp_status, sch_rsp_sri, sch_rsp_tpmi, sch_rsp_rank, sch_rsp_capacity} = '0;
  assign ring_out_data = '0;

  always_ff @(posedge core_clk) begin
    ch_ready <= core_rst_n;
    sch_req_ready <= core_rst_n;
    sch_rsp_valid <= 1'b0;
  end

  // No reset: the register keeps the unknown value of power-up
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_out_valid ^ ring_in_valid;
  end

endmodule
