// Scheduler port: pin registers, a two-entry request queue and the response register.
// Every request input lands in a flop with no logic ahead of it, and every output leaves from a flop that drives
// nothing else, because the port budget leaves room for one buffer and the wire. sch_req_ready is formed without
// the request pins, so it must count the request that may be taken at the edge where it falls: it is high only
// while the queue, the input register and that request still fit in two entries.

module sched_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,

  input  logic        sch_req_valid,
  output logic        sch_req_ready,
  input  logic        sch_req_op,
  input  logic [7:0]  sch_req_tag,
  input  logic [1:0]  sch_req_num_res,
  input  logic [3:0]  sch_req_four_port,
  input  logic [1:0]  sch_req_max_rank,
  input  logic [1:0]  sch_req_coherence,
  input  logic [1:0]  sch_req_subset,
  input  logic [1:0]  sch_req_rank,

  output logic        sch_rsp_valid,
  output logic [7:0]  sch_rsp_tag,
  output logic [1:0]  sch_rsp_status,
  output logic [1:0]  sch_rsp_sri,
  output logic [4:0]  sch_rsp_tpmi,
  output logic [1:0]  sch_rsp_rank,
  output logic [19:0] sch_rsp_capacity,

  output logic        req_valid,
  input  logic        req_pop,
  output logic        req_op,
  output logic [7:0]  req_tag,
  output logic [1:0]  req_num_res,
  output logic [3:0]  req_four_port,
  output logic [1:0]  req_max_rank,
  output logic [1:0]  req_coherence,
  output logic [1:0]  req_subset,
  output logic [1:0]  req_rank,

  input  logic        rsp_valid,
  input  logic [7:0]  rsp_tag,
  input  logic [1:0]  rsp_status,
  input  logic [1:0]  rsp_sri,
  input  logic [4:0]  rsp_tpmi,
  input  logic [1:0]  rsp_rank,
  input  logic [19:0] rsp_capacity
);

  localparam int FIELDS = 23;

  // Pin registers
  logic              pin_valid;
  logic [FIELDS-1:0] pin_request;
  logic              pin_ready;
  logic              ready;
  logic              taken;

  always_ff @(posedge clk) begin
    pin_valid <= sch_req_valid;
    pin_request <= {sch_req_op, sch_req_tag, sch_req_num_res, sch_req_four_port, sch_req_max_rank,
                    sch_req_coherence, sch_req_subset, sch_req_rank};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= ready;
    end
  end

  assign taken = pin_valid && pin_ready;

  // Request queue
  logic [1:0]        fill;
  logic [FIELDS-1:0] head;
  logic [FIELDS-1:0] second;
  logic              pop;
  logic              push_second;
  logic [2:0]        committed;

  assign pop = req_pop && fill != 2'd0;
  assign push_second = (fill - {1'b0, pop}) != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
    end else begin
      fill <= fill + {1'b0, taken} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= second;
    end
    if (taken && !push_second) begin
      head <= pin_request;
    end
    if (taken && push_second) begin
      second <= pin_request;
    end
  end

  assign req_valid = fill != 2'd0;
  assign {req_op, req_tag, req_num_res, req_four_port, req_max_rank, req_coherence, req_subset, req_rank} = head;

  // Ready, with a copy for the port alone
  assign committed = {1'b0, fill} + {2'd0, taken} + {2'd0, ready} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      ready <= 1'b0;
      sch_req_ready <= 1'b0;
    end else begin
      ready <= committed <= 3'd1;
      sch_req_ready <= committed <= 3'd1;
    end
  end

  // Response register
  // The fields load every cycle with no enable, so no output feeds back into its own register. The sequencer
  // holds its response fields between responses, so they stay put.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_rsp_valid <= 1'b0;
      sch_rsp_tag <= 8'd0;
      sch_rsp_status <= 2'd0;
      sch_rsp_sri <= 2'd0;
      sch_rsp_tpmi <= 5'd0;
      sch_rsp_rank <= 2'd0;
      sch_rsp_capacity <= 20'd0;
    end else begin
      sch_rsp_valid <= rsp_valid;
      sch_rsp_tag <= rsp_tag;
      sch_rsp_status <= rsp_status;
      sch_rsp_sri <= rsp_sri;
      sch_rsp_tpmi <= rsp_tpmi;
      sch_rsp_rank <= rsp_rank;
      sch_rsp_capacity <= rsp_capacity;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(taken && fill == 2'd2 && !pop))
        else $error("scheduler request queue overflow");
    end
  end

endmodule
