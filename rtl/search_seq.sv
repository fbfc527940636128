// Search sequencer: pairs scheduler requests with complete UEs, deals the allowed jobs (resource, rank, TPMI) to
// the lanes LANES at a time, and broadcasts each round's covariances in 8 slots of 16 cycles, resource r on cycles
// 4r to 4r+3 of each slot. Results come back in job order, go to the capacity store, and replace the best only if
// strictly greater. Covariance-store slots are tracked per UE, so a round waits for its own UE's entries and a
// slot goes back to the pass after the last round that reads it; a rank override scans the capacity store.

module search_seq #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  req_valid,
  output logic                  req_pop,
  input  logic                  req_op,
  input  logic [7:0]            req_tag,
  input  logic [1:0]            req_num_res,
  input  logic [3:0]            req_four_port,
  input  logic [1:0]            req_max_rank,
  input  logic [1:0]            req_coherence,
  input  logic [1:0]            req_subset,
  input  logic [1:0]            req_rank,

  output logic                  rsp_valid,
  output logic [7:0]            rsp_tag,
  output logic [1:0]            rsp_status,
  output logic [1:0]            rsp_sri,
  output logic [4:0]            rsp_tpmi,
  output logic [1:0]            rsp_rank,
  output logic [19:0]           rsp_capacity,

  input  logic                  ue_valid,
  input  logic [7:0]            ue_tag,
  input  logic [1:0]            ue_num_res,
  input  logic                  framing_error,
  output logic [3:0]            res_free,
  input  logic                  res_start,
  input  logic                  res_done,
  input  logic [1:0]            res_index,

  output logic                  cs_rd_en,
  output logic [6:0]            cs_rd_addr,
  input  logic                  cs_bc_valid,
  input  logic [191:0]          cs_bc_data,

  output logic                  lane_bc_valid,
  output logic [6:0]            lane_bc_addr,
  output logic [191:0]          lane_bc_data,
  output logic [LANES-1:0]      job_valid,
  output logic [1:0]            job_res,
  output logic [1:0]            job_layers,
  output logic [2:0]            job_scale,
  output logic [47:0]           job_v,
  input  logic [LANES-1:0]      res_valid,
  input  logic [20*LANES-1:0]   res_capacity,

  output logic                  cap_req,
  output logic                  cap_we,
  output logic [7:0]            cap_addr,
  output logic [31:0]           cap_wdata,
  input  logic                  cap_rd_valid,
  input  logic [31:0]           cap_rd_data,

  output logic [3:0]            status_flags,
  output logic [15:0]           ue_count,
  output logic [23:0]           error_count,
  output logic [15:0]           response_count
);

  import codebook_pkg::*;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NO_CANDIDATE = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_BUSY = 2'd1;
  localparam logic [1:0] SLOT_WRITTEN = 2'd2;

  localparam logic [2:0] LAST_LANE = 3'(LANES - 1);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_EVAL,
    ST_POP,
    ST_TOTAL,
    ST_START,
    ST_RUN,
    ST_SCAN
  } state_t;

  state_t state;

  // Covariance-store entry address of the first entry of one resource and group
  function automatic logic [6:0] slot_base(input logic [1:0] resource, input logic [2:0] group);
    logic [8:0] first_entry;
    logic [8:0] address;
    first_entry = {4'd0, resource, group} * 9'd10;
    address = first_entry / 9'd3;
    slot_base = address[6:0];
  endfunction

  // UE queue
  // Complete UEs that no search has taken. Two entries suffice: the next UE's ingest waits until the pass has
  // read the channel store, and that pass cannot write resource 0 before the older UE is taken or dropped.
  logic [1:0]  ue_fill;
  logic [1:0]  ue_next_id;
  logic [1:0]  head_id;
  logic [7:0]  head_tag;
  logic [1:0]  head_num_res;
  logic [1:0]  second_id;
  logic [7:0]  second_tag;
  logic [1:0]  second_num_res;
  logic        ue_pop;
  logic        ue_push_second;

  assign ue_push_second = (ue_fill - {1'b0, ue_pop}) != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ue_fill <= 2'd0;
      ue_next_id <= 2'd0;
    end else begin
      ue_fill <= ue_fill + {1'b0, ue_valid} - {1'b0, ue_pop};
      if (ue_valid) begin
        ue_next_id <= ue_next_id + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ue_pop) begin
      head_id <= second_id;
      head_tag <= second_tag;
      head_num_res <= second_num_res;
    end
    if (ue_valid && !ue_push_second) begin
      head_id <= ue_next_id;
      head_tag <= ue_tag;
      head_num_res <= ue_num_res;
    end
    if (ue_valid && ue_push_second) begin
      second_id <= ue_next_id;
      second_tag <= ue_tag;
      second_num_res <= ue_num_res;
    end
  end

  // Covariance-store slots
  // Each slot is free, busy (the pass is writing it) or written, and carries the id of the UE it holds. The pass
  // handles UEs in completion order and always starts with resource 0, so a start of slot 0 marks its next UE.
  logic [1:0]  slot_state [4];
  logic [1:0]  slot_owner [4];
  logic [1:0]  pass_id;
  logic [1:0]  pass_next_id;
  logic [1:0]  start_owner;
  logic        search_live;
  logic [1:0]  search_id;
  logic        drop_valid;
  logic [3:0]  release_mask;
  logic [3:0]  owner_live;
  logic [3:0]  written_for_search;
  logic [3:0]  written_for_head;

  assign start_owner = (res_index == 2'd0) ? pass_next_id : pass_id;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      owner_live[r] = (search_live && search_id == slot_owner[r]) ||
                      (ue_fill != 2'd0 && head_id == slot_owner[r]) ||
                      (ue_fill == 2'd2 && second_id == slot_owner[r]);
      written_for_search[r] = slot_state[r] == SLOT_WRITTEN && slot_owner[r] == search_id;
      written_for_head[r] = slot_state[r] == SLOT_WRITTEN && slot_owner[r] == head_id;
      res_free[r] = slot_state[r] == SLOT_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_id <= 2'd0;
      pass_next_id <= 2'd0;
    end else if (res_start && res_index == 2'd0) begin
      pass_id <= pass_next_id;
      pass_next_id <= pass_next_id + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (!rst_n) begin
        slot_state[r] <= SLOT_FREE;
        slot_owner[r] <= 2'd0;
      end else if (res_start && res_index == r[1:0]) begin
        slot_state[r] <= SLOT_BUSY;
        slot_owner[r] <= start_owner;
      end else if (drop_valid && slot_owner[r] == head_id &&
                   (slot_state[r] == SLOT_WRITTEN || (res_done && res_index == r[1:0]))) begin
        slot_state[r] <= SLOT_FREE;
      end else if (res_done && res_index == r[1:0]) begin
        slot_state[r] <= owner_live[r] ? SLOT_WRITTEN : SLOT_FREE;
      end else if (release_mask[r]) begin
        slot_state[r] <= SLOT_FREE;
      end
    end
  end

  // Request evaluation
  logic        eval_search;
  logic        eval_reserved;
  logic        eval_have_ue;
  logic        eval_same_tag;
  logic        eval_ue_older;
  logic        eval_count_match;
  logic        eval_override_ok;
  logic [7:0]  tag_distance;
  logic        cap_valid;
  logic [7:0]  last_tag;

  assign tag_distance = req_tag - head_tag;

  always_ff @(posedge clk) begin
    eval_search <= !req_op;
    eval_reserved <= req_coherence == 2'd3 || req_subset == 2'd3;
    eval_have_ue <= ue_fill != 2'd0;
    eval_same_tag <= tag_distance == 8'd0;
    eval_ue_older <= !tag_distance[7] && tag_distance != 8'd0;
    eval_count_match <= req_num_res == head_num_res;
    eval_override_ok <= cap_valid && req_tag == last_tag;
  end

  logic        act_error;
  logic        act_take;
  logic        act_drop;
  logic        act_scan;
  logic        act_pop;

  always_comb begin
    act_error = 1'b0;
    act_take = 1'b0;
    act_drop = 1'b0;
    act_scan = 1'b0;
    if (state == ST_EVAL) begin
      if (eval_search) begin
        if (eval_reserved) begin
          act_error = 1'b1;
        end else if (eval_have_ue) begin
          if (eval_same_tag) begin
            act_take = eval_count_match;
            act_error = !eval_count_match;
            act_drop = !eval_count_match;
          end else if (eval_ue_older) begin
            act_drop = 1'b1;
          end else begin
            act_error = 1'b1;
          end
        end
      end else begin
        act_scan = eval_override_ok;
        act_error = !eval_override_ok;
      end
    end
  end

  assign act_pop = act_error || act_take || act_scan;
  assign ue_pop = act_take || act_drop;
  assign drop_valid = act_drop;

  // Search parameters
  logic [7:0]  search_tag;
  logic [3:0]  search_four_port;
  logic [1:0]  scan_layers;

  always_ff @(posedge clk) begin
    if (act_take) begin
      search_id <= head_id;
      search_tag <= req_tag;
      search_four_port <= req_four_port;
    end
    if (act_scan) begin
      search_tag <= req_tag;
      scan_layers <= req_rank;
    end
  end

  // Job counts per block {resource, layers}, totals per resource and where each resource's jobs start
  logic [79:0] counts;
  logic [5:0]  resource_total [4];
  logic [7:0]  start_1;
  logic [7:0]  start_2;
  logic [7:0]  start_3;
  logic [7:0]  total_jobs;
  logic [39:0] resource_start;
  logic [39:0] total_start;
  logic [1:0]  request_limit;

  assign request_limit = (req_coherence < req_subset) ? req_coherence : req_subset;

  always_ff @(posedge clk) begin
    if (state == ST_EVAL) begin
      for (int b = 0; b < 16; b++) begin
        if (b[3:2] <= req_num_res && b[1:0] <= req_max_rank) begin
          counts[5*b +: 5] <= cb_allowed_count(req_four_port[b[3:2]], b[1:0], request_limit);
        end else begin
          counts[5*b +: 5] <= 5'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_TOTAL) begin
      for (int r = 0; r < 4; r++) begin
        resource_total[r] <= {1'b0, counts[20*r +: 5]} + {1'b0, counts[20*r+5 +: 5]} +
                             {1'b0, counts[20*r+10 +: 5]} + {1'b0, counts[20*r+15 +: 5]};
      end
    end
  end

  assign total_start[7:0] = 8'd0;
  assign total_start[15:8] = {2'd0, resource_total[0]};
  assign total_start[23:16] = total_start[15:8] + {2'd0, resource_total[1]};
  assign total_start[31:24] = total_start[23:16] + {2'd0, resource_total[2]};
  assign total_start[39:32] = total_start[31:24] + {2'd0, resource_total[3]};

  always_ff @(posedge clk) begin
    if (state == ST_START) begin
      start_1 <= total_start[15:8];
      start_2 <= total_start[23:16];
      start_3 <= total_start[31:24];
      total_jobs <= total_start[39:32];
    end
  end

  assign resource_start = {total_jobs, start_3, start_2, start_1, 8'd0};

  // Resources read by the round whose first job is round_first; starts holds where resource r's jobs begin in
  // bits [8r+7:8r], and the end of the list in [39:32]
  function automatic logic [3:0] round_mask(input logic [7:0] round_first, input logic [39:0] starts);
    logic [8:0] round_end;
    logic [7:0] first;
    logic [7:0] last;
    round_end = {1'b0, round_first} + 9'(LANES);
    for (int r = 0; r < 4; r++) begin
      first = starts[8*r +: 8];
      last = starts[8*r+8 +: 8];
      round_mask[r] = last > first && {1'b0, first} < round_end && last > round_first;
    end
  endfunction

  // Dealer
  logic [3:0]  deal_block;
  logic [4:0]  deal_tpmi;
  logic [7:0]  deal_index;
  logic        deal_active;
  logic [2:0]  deal_lane;
  logic        deal_last;
  logic        deal_armed;
  logic [4:0]  deal_wait;
  logic        first_dealt;
  logic        walkers_load;
  logic        run_start;
  logic        arm_deal;
  logic [1:0]  round_top;

  assign walkers_load = state == ST_TOTAL;
  assign run_start = state == ST_START;
  assign deal_last = deal_lane == LAST_LANE || deal_index + 8'd1 == total_jobs;

  job_walker u_deal_walker (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (walkers_load),
    .step   (deal_active),
    .counts (counts),
    .block  (deal_block),
    .tpmi   (deal_tpmi),
    .index  (deal_index)
  );

  // The next round's jobs go out once the lanes have seen this round's last group-7 entries (4r+3 of slot 7
  // for the highest resource r, plus the broadcast pipeline), and before the next round's first entries reach
  // them, whose resources are all r or higher.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_active <= 1'b0;
      deal_lane <= 3'd0;
      deal_armed <= 1'b0;
      deal_wait <= 5'd0;
      first_dealt <= 1'b0;
    end else if (state != ST_RUN) begin
      deal_active <= run_start && total_start[39:32] != 8'd0;
      deal_lane <= 3'd0;
      deal_armed <= 1'b0;
      deal_wait <= 5'd0;
      first_dealt <= 1'b0;
    end else begin
      if (deal_active) begin
        deal_lane <= deal_last ? 3'd0 : deal_lane + 3'd1;
        if (deal_last) begin
          deal_active <= 1'b0;
          first_dealt <= 1'b1;
        end
      end
      if (arm_deal) begin
        deal_armed <= 1'b1;
        deal_wait <= {1'b0, round_top, 2'd0} + 5'd7;
      end else if (deal_armed) begin
        deal_wait <= deal_wait - 5'd1;
        if (deal_wait == 5'd0) begin
          deal_armed <= 1'b0;
          deal_active <= 1'b1;
        end
      end
    end
  end

  // Job bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        job_valid[i] <= deal_active && deal_lane == i[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (deal_active) begin
      job_res <= deal_block[3:2];
      job_layers <= deal_block[1:0];
      job_scale <= cb_scale(search_four_port[deal_block[3:2]], deal_block[1:0], deal_tpmi);
      job_v <= cb_matrix(search_four_port[deal_block[3:2]], deal_block[1:0], deal_tpmi);
    end
  end

  // Broadcast slots
  logic        round_pending;
  logic        round_running;
  logic        broadcast_done;
  logic [7:0]  round_first;
  logic [3:0]  round_resources;
  logic [3:0]  next_resources;
  logic [8:0]  next_first;
  logic        next_exists;
  logic [2:0]  slot_group;
  logic [3:0]  slot_cycle;
  logic        round_ready;
  logic        next_ready;
  logic        round_end;
  logic [3:0]  release_next;

  assign next_first = {1'b0, round_first} + 9'(LANES);
  assign next_exists = next_first < {1'b0, total_jobs};
  assign round_ready = (round_resources & ~written_for_search) == 4'd0;
  assign next_ready = (next_resources & ~written_for_search) == 4'd0;
  assign round_end = round_running && slot_group == 3'd7 && slot_cycle == 4'd15;
  assign arm_deal = round_running && slot_group == 3'd7 && slot_cycle == 4'd0 && next_exists;

  always_comb begin
    round_top = 2'd0;
    for (int r = 0; r < 4; r++) begin
      if (round_resources[r]) begin
        round_top = r[1:0];
      end
    end
  end

  // A resource is released at the end of the round if the next round starts above it
  always_comb begin
    release_next[0] = round_resources[0] && (!next_exists || next_resources[0] == 1'b0);
    release_next[1] = round_resources[1] && (!next_exists || next_resources[1:0] == 2'd0);
    release_next[2] = round_resources[2] && (!next_exists || next_resources[2:0] == 3'd0);
    release_next[3] = round_resources[3] && !next_exists;
  end

  always_ff @(posedge clk) begin
    next_resources <= round_mask(next_first[7:0], resource_start);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_pending <= 1'b0;
      round_running <= 1'b0;
      broadcast_done <= 1'b0;
      round_first <= 8'd0;
      round_resources <= 4'd0;
      slot_group <= 3'd0;
      slot_cycle <= 4'd0;
      release_mask <= 4'd0;
    end else if (state != ST_RUN) begin
      round_pending <= run_start && total_start[39:32] != 8'd0;
      round_running <= 1'b0;
      broadcast_done <= run_start && total_start[39:32] == 8'd0;
      round_first <= 8'd0;
      round_resources <= run_start ? round_mask(8'd0, total_start) : 4'd0;
      slot_group <= 3'd0;
      slot_cycle <= 4'd0;
      release_mask <= 4'd0;
    end else begin
      release_mask <= 4'd0;
      if (round_pending && round_ready && (deal_active ? deal_last : first_dealt)) begin
        round_pending <= 1'b0;
        round_running <= 1'b1;
      end
      if (round_running) begin
        slot_cycle <= slot_cycle + 4'd1;
        if (slot_cycle == 4'd15) begin
          slot_group <= slot_group + 3'd1;
        end
      end
      if (round_end) begin
        release_mask <= release_next;
        if (next_exists) begin
          round_first <= next_first[7:0];
          round_resources <= next_resources;
          round_running <= next_ready;
          round_pending <= !next_ready;
        end else begin
          round_running <= 1'b0;
          broadcast_done <= 1'b1;
        end
      end
    end
  end

  // Broadcast reads, address pipeline and the spine register
  logic [6:0]  read_address [3];
  logic [2:0]  read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_rd_en <= 1'b0;
    end else begin
      cs_rd_en <= round_running && round_resources[slot_cycle[3:2]];
    end
  end

  always_ff @(posedge clk) begin
    cs_rd_addr <= slot_base(slot_cycle[3:2], slot_group) + {5'd0, slot_cycle[1:0]};
  end

  always_ff @(posedge clk) begin
    read_address[0] <= cs_rd_addr;
    read_address[1] <= read_address[0];
    read_address[2] <= read_address[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 3'd0;
      lane_bc_valid <= 1'b0;
    end else begin
      read_pending <= {read_pending[1:0], cs_rd_en};
      lane_bc_valid <= cs_bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_bc_addr <= read_address[2];
    lane_bc_data <= cs_bc_data;
  end

  // Lane results, drained in lane order
  logic [LANES-1:0] hold_valid;
  logic [19:0]      hold_capacity [LANES];
  logic [2:0]       drain_lane;
  logic             drain_take;
  logic             drain_ready;
  logic [19:0]      drain_capacity;
  logic [3:0]       result_block;
  logic [4:0]       result_tpmi;
  logic [7:0]       result_index;
  logic             results_done;

  assign results_done = result_index == total_jobs;

  always_comb begin
    drain_ready = 1'b0;
    drain_capacity = 20'd0;
    for (int i = 0; i < LANES; i++) begin
      if (drain_lane == i[2:0]) begin
        drain_ready = hold_valid[i];
        drain_capacity = hold_capacity[i];
      end
    end
  end

  assign drain_take = state == ST_RUN && !results_done && drain_ready;

  job_walker u_result_walker (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (walkers_load),
    .step   (drain_take),
    .counts (counts),
    .block  (result_block),
    .tpmi   (result_tpmi),
    .index  (result_index)
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!rst_n) begin
        hold_valid[i] <= 1'b0;
      end else if (res_valid[i]) begin
        hold_valid[i] <= 1'b1;
      end else if (drain_take && drain_lane == i[2:0]) begin
        hold_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (res_valid[i]) begin
        hold_capacity[i] <= res_capacity[20*i +: 20];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_lane <= 3'd0;
    end else if (state != ST_RUN) begin
      drain_lane <= 3'd0;
    end else if (drain_take) begin
      drain_lane <= (drain_lane == LAST_LANE) ? 3'd0 : drain_lane + 3'd1;
    end
  end

  // Drain register, which also takes the valid words of a rank-override scan
  logic        result_valid;
  logic [19:0] result_capacity;
  logic [7:0]  result_word;
  logic [1:0]  result_resource;
  logic [1:0]  result_layers;
  logic [4:0]  result_job_tpmi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= drain_take || (state == ST_SCAN && cap_rd_valid && cap_rd_data[31]);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take) begin
      result_capacity <= drain_capacity;
      result_word <= cb_block_base(result_block[3:2], result_block[1:0]) + {3'd0, result_tpmi};
      result_resource <= result_block[3:2];
      result_layers <= result_block[1:0];
      result_job_tpmi <= result_tpmi;
    end else if (cap_rd_valid) begin
      result_capacity <= cap_rd_data[19:0];
      result_resource <= scan_return_resource;
      result_layers <= scan_layers;
      result_job_tpmi <= scan_return_tpmi;
    end
  end

  // Invalid words: every word that no allowed job writes
  logic        clear_active;
  logic [1:0]  clear_resource;
  logic [1:0]  clear_layers;
  logic [4:0]  clear_tpmi;
  logic [7:0]  clear_word;
  logic        clear_write;
  logic        clear_advance;
  logic        clear_rank_end;

  assign clear_write = clear_active && counts[5*{clear_resource, clear_layers} +: 5] <= clear_tpmi;
  assign clear_advance = clear_active && (!clear_write || !result_valid);
  assign clear_rank_end = clear_tpmi + 5'd1 == cb_rank_size(clear_layers);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_resource <= 2'd0;
      clear_layers <= 2'd0;
      clear_tpmi <= 5'd0;
      clear_word <= 8'd0;
    end else if (state != ST_RUN) begin
      clear_active <= run_start;
      clear_resource <= 2'd0;
      clear_layers <= 2'd0;
      clear_tpmi <= 5'd0;
      clear_word <= 8'd0;
    end else if (clear_advance) begin
      clear_word <= clear_word + 8'd1;
      if (clear_word == 8'd247) begin
        clear_active <= 1'b0;
      end
      if (clear_rank_end) begin
        clear_tpmi <= 5'd0;
        clear_layers <= clear_layers + 2'd1;
        if (clear_layers == 2'd3) begin
          clear_resource <= clear_resource + 2'd1;
        end
      end else begin
        clear_tpmi <= clear_tpmi + 5'd1;
      end
    end
  end

  // Rank-override scan: the words of one rank, resources 0 to 3, TPMI ascending
  logic        scan_issue;
  logic [1:0]  scan_issue_resource;
  logic [4:0]  scan_issue_tpmi;
  logic [1:0]  scan_return_resource;
  logic [4:0]  scan_return_tpmi;
  logic        scan_returned;
  logic [4:0]  scan_size;
  logic        scan_issue_end;
  logic        scan_return_end;

  assign scan_size = cb_rank_size(scan_layers);
  assign scan_issue_end = scan_issue_tpmi + 5'd1 == scan_size;
  assign scan_return_end = scan_return_tpmi + 5'd1 == scan_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_issue <= 1'b0;
      scan_issue_resource <= 2'd0;
      scan_issue_tpmi <= 5'd0;
      scan_return_resource <= 2'd0;
      scan_return_tpmi <= 5'd0;
      scan_returned <= 1'b0;
    end else if (state != ST_SCAN) begin
      scan_issue <= act_scan;
      scan_issue_resource <= 2'd0;
      scan_issue_tpmi <= 5'd0;
      scan_return_resource <= 2'd0;
      scan_return_tpmi <= 5'd0;
      scan_returned <= 1'b0;
    end else begin
      if (scan_issue) begin
        scan_issue_tpmi <= scan_issue_end ? 5'd0 : scan_issue_tpmi + 5'd1;
        if (scan_issue_end) begin
          scan_issue_resource <= scan_issue_resource + 2'd1;
          if (scan_issue_resource == 2'd3) begin
            scan_issue <= 1'b0;
          end
        end
      end
      if (cap_rd_valid) begin
        scan_return_tpmi <= scan_return_end ? 5'd0 : scan_return_tpmi + 5'd1;
        if (scan_return_end) begin
          scan_return_resource <= scan_return_resource + 2'd1;
          if (scan_return_resource == 2'd3) begin
            scan_returned <= 1'b1;
          end
        end
      end
    end
  end

  // Capacity store port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_req <= 1'b0;
      cap_we <= 1'b0;
    end else begin
      cap_req <= (state == ST_RUN && (result_valid || clear_write)) || (state == ST_SCAN && scan_issue);
      cap_we <= state == ST_RUN;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_SCAN) begin
      cap_addr <= cb_block_base(scan_issue_resource, scan_layers) + {3'd0, scan_issue_tpmi};
      cap_wdata <= 32'd0;
    end else if (result_valid) begin
      cap_addr <= result_word;
      cap_wdata <= {1'b1, 11'd0, result_capacity};
    end else begin
      cap_addr <= clear_word;
      cap_wdata <= 32'd0;
    end
  end

  // Best candidate, strictly greater replaces
  logic        best_valid;
  logic [19:0] best_capacity;
  logic [1:0]  best_resource;
  logic [1:0]  best_layers;
  logic [4:0]  best_tpmi;
  logic        result_better;

  assign result_better = result_valid && (!best_valid || result_capacity > best_capacity);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (act_take || act_scan) begin
      best_valid <= 1'b0;
    end else if (result_better) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_better) begin
      best_capacity <= result_capacity;
      best_resource <= result_resource;
      best_layers <= result_layers;
      best_tpmi <= result_job_tpmi;
    end
  end

  // Sequencer state
  logic        search_done;
  logic        scan_done;

  assign search_done = state == ST_RUN && broadcast_done && results_done && !result_valid && !clear_active &&
                       !deal_active && !deal_armed;
  assign scan_done = state == ST_SCAN && scan_returned && !result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      search_live <= 1'b0;
      req_pop <= 1'b0;
      cap_valid <= 1'b0;
    end else begin
      req_pop <= act_pop;
      case (state)
        ST_IDLE: begin
          if (req_valid) begin
            state <= ST_EVAL;
          end
        end
        ST_EVAL: begin
          if (act_take) begin
            state <= ST_TOTAL;
            search_live <= 1'b1;
          end else if (act_scan) begin
            state <= ST_SCAN;
          end else if (act_error) begin
            state <= ST_POP;
          end else begin
            state <= ST_IDLE;
          end
        end
        ST_POP: state <= ST_IDLE;
        ST_TOTAL: state <= ST_START;
        ST_START: state <= ST_RUN;
        ST_RUN: begin
          if (search_done) begin
            state <= ST_IDLE;
            search_live <= 1'b0;
            cap_valid <= 1'b1;
            last_tag <= search_tag;
          end
        end
        ST_SCAN: begin
          if (scan_done) begin
            state <= ST_IDLE;
          end
        end
        default: state <= ST_IDLE;
      endcase
    end
  end

  // Response
  logic        respond;
  logic [1:0]  respond_status;

  assign respond = act_error || search_done || scan_done;

  always_comb begin
    if (act_error) begin
      respond_status = STATUS_ERROR;
    end else if (best_valid) begin
      respond_status = STATUS_OK;
    end else begin
      respond_status = STATUS_NO_CANDIDATE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_tag <= 8'd0;
      rsp_status <= STATUS_OK;
      rsp_sri <= 2'd0;
      rsp_tpmi <= 5'd0;
      rsp_rank <= 2'd0;
      rsp_capacity <= 20'd0;
    end else begin
      rsp_valid <= respond;
      if (respond) begin
        rsp_tag <= act_error ? req_tag : search_tag;
        rsp_status <= respond_status;
        if (respond_status == STATUS_OK) begin
          rsp_sri <= best_resource;
          rsp_tpmi <= best_tpmi;
          rsp_rank <= best_layers;
          rsp_capacity <= best_capacity;
        end else begin
          rsp_sri <= 2'd0;
          rsp_tpmi <= 5'd0;
          rsp_rank <= 2'd0;
          rsp_capacity <= 20'd0;
        end
      end
    end
  end

  // Counters and status
  logic [7:0]  framing_errors;
  logic [7:0]  pairing_errors;
  logic [7:0]  request_errors;
  logic        cov_complete;

  always_comb begin
    cov_complete = ue_fill != 2'd0;
    for (int r = 0; r < 4; r++) begin
      if (r[1:0] <= head_num_res && !written_for_head[r]) begin
        cov_complete = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ue_count <= 16'd0;
      response_count <= 16'd0;
      framing_errors <= 8'd0;
      pairing_errors <= 8'd0;
      request_errors <= 8'd0;
      status_flags <= 4'd0;
    end else begin
      if (ue_valid) begin
        ue_count <= ue_count + 16'd1;
      end
      if (rsp_valid) begin
        response_count <= response_count + 16'd1;
      end
      if (framing_error && framing_errors != 8'hFF) begin
        framing_errors <= framing_errors + 8'd1;
      end
      if (act_drop && pairing_errors != 8'hFF) begin
        pairing_errors <= pairing_errors + 8'd1;
      end
      if (rsp_valid && rsp_status == STATUS_ERROR && request_errors != 8'hFF) begin
        request_errors <= request_errors + 8'd1;
      end
      status_flags[0] <= 1'b0;
      status_flags[1] <= cov_complete;
      status_flags[2] <= state != ST_IDLE && state != ST_EVAL && state != ST_POP;
      status_flags[3] <= cap_valid;
    end
  end

  assign error_count = {request_errors, pairing_errors, framing_errors};

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ue_valid && ue_fill == 2'd2 && !ue_pop))
        else $error("UE queue overflow");
      assert (!(res_start && slot_state[res_index] != SLOT_FREE))
        else $error("pass started on a slot that is not free");
      assert (!(res_done && slot_state[res_index] != SLOT_BUSY))
        else $error("pass finished a slot that it had not started");
      assert (!(|(res_valid & hold_valid)))
        else $error("lane result overwrote an undrained one");
      assert (cs_bc_valid == read_pending[2])
        else $error("covariance broadcast out of step with the reads");
    end
  end

endmodule
