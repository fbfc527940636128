// The scoreboard model of the whole block, untimed and bit-exact. The testbench hands it every beat and request
// that the block takes, and it answers each request in order as soon as the outcome is decided, with the
// covariances, lane arithmetic and codebook of this package. It also predicts the ring registers for a block at
// rest. Included by srs_model_pkg.

// One complete UE with the result of its pass
class srs_ue;
  logic [7:0]        tag;
  int                resources;
  resource_entries_t entries [4];
  logic [15:0]       phase [4];
  logic [15:0]       slope [4];
endclass

class srs_model;

  local int lanes;
  local cfg_t config_now;

  // Ingest
  local bit in_ue;
  local int beat_count;
  local logic [7:0] ue_tag;
  local logic [127:0] ue_beats [1024];
  local logic [15:0] ue_noise [4][8];

  // Pairing and responses
  local srs_ue complete_ues [$];
  local req_t requests [$];
  local rsp_t responses [$];

  // Capacity store of the last completed search
  local bit cap_valid;
  local logic [7:0] last_search_tag;
  local logic [31:0] capacity_words [CAPACITY_WORDS];

  // Status
  local logic [15:0] ue_count;
  local logic [7:0] framing_errors;
  local logic [7:0] pairing_errors;
  local logic [7:0] request_errors;
  local logic [15:0] response_count;
  local logic [15:0] align_phase [4];
  local logic [15:0] align_slope [4];

  function new(int lanes);
    this.lanes = lanes;
    config_now = CONFIG_DEFAULT;
    core_reset();
  endfunction

  // Resets

  // Responses not yet taken by next_response are discarded, as the block sends none that was due.
  function void core_reset();
    in_ue = 0;
    beat_count = 0;
    complete_ues.delete();
    requests.delete();
    responses.delete();
    cap_valid = 0;
    last_search_tag = '0;
    foreach (capacity_words[i])
      capacity_words[i] = '0;
    ue_count = '0;
    framing_errors = '0;
    pairing_errors = '0;
    request_errors = '0;
    response_count = '0;
    foreach (align_phase[r]) begin
      align_phase[r] = '0;
      align_slope[r] = '0;
    end
  endfunction

  function void ring_reset();
    config_now = CONFIG_DEFAULT;
  endfunction

  // The pass of a UE uses the configuration current when the UE completes. A change made while a complete UE still
  // waits for its pass is therefore not followed, and the testbench should change CONFIG only between UEs.
  function void set_config(cfg_t cfg);
    config_now = cfg;
  endfunction

  function cfg_t get_config();
    return config_now;
  endfunction

  // Channel ingest

  local function void count_framing_error();
    if (framing_errors != 8'hFF)
      framing_errors++;
  endfunction

  function void beat(logic [127:0] data, logic [15:0] noise, logic [7:0] tag, bit first, bit last);
    int resource;
    int group;

    if (first) begin
      if (in_ue)
        count_framing_error();
      in_ue = 1;
      beat_count = 0;
      ue_tag = tag;
    end

    // Beats outside a UE are discarded
    if (!in_ue)
      return;

    resource = beat_count / 256;
    group = (beat_count / 32) % 8;
    ue_beats[beat_count] = data;
    if (beat_count % 32 == 0)
      ue_noise[resource][group] = noise;
    beat_count++;

    if (last) begin
      in_ue = 0;
      if (beat_count % 256 == 0)
        complete_ue(beat_count / 256);
      else
        count_framing_error();
    end else if (beat_count == 1024) begin
      in_ue = 0;
      count_framing_error();
    end
  endfunction

  // Alignment and covariance pass of a complete UE
  local function void complete_ue(int resources);
    srs_ue ue;
    resource_beats_t reference_beats;
    resource_beats_t beats;
    logic [7:0][15:0] noise;

    ue = new();
    ue.tag = ue_tag;
    ue.resources = resources;
    for (int r = 0; r < 4; r++) begin
      ue.phase[r] = '0;
      ue.slope[r] = '0;
      ue.entries[r] = '0;
    end

    for (int r = 0; r < resources; r++) begin
      for (int g = 0; g < 8; g++)
        noise[g] = ue_noise[r][g];
      for (int b = 0; b < 256; b++) begin
        beats[b / 32][b % 32] = ue_beats[256 * r + b];
        if (r == 0)
          reference_beats[b / 32][b % 32] = ue_beats[b];
      end
      resource_covariance(reference_beats, beats, noise, r == 0, config_now, ue.entries[r], ue.phase[r], ue.slope[r]);
    end

    ue_count++;
    complete_ues.push_back(ue);
    if (complete_ues.size() == 1)
      pass_done(ue);
    serve();
  endfunction

  // A UE's pass can finish only once the search of the UE before it has released the covariance store, so at rest
  // the pass of the oldest waiting UE is done and no other is begun. Resources absent from it read 0.
  local function void pass_done(srs_ue ue);
    for (int r = 0; r < 4; r++) begin
      align_phase[r] = ue.phase[r];
      align_slope[r] = ue.slope[r];
    end
  endfunction

  local function void release_head_ue();
    void'(complete_ues.pop_front());
    if (complete_ues.size() > 0)
      pass_done(complete_ues[0]);
  endfunction

  local function void count_pairing_error();
    if (pairing_errors != 8'hFF)
      pairing_errors++;
  endfunction

  // Scheduler port

  function void request(req_t req);
    requests.push_back(req);
    serve();
  endfunction

  function bit next_response(output rsp_t rsp);
    if (responses.size() == 0)
      return 0;
    rsp = responses.pop_front();
    return 1;
  endfunction

  function int pending_requests();
    return requests.size();
  endfunction

  function int pending_responses();
    return responses.size();
  endfunction

  function int waiting_ues();
    return complete_ues.size();
  endfunction

  local function void respond(logic [7:0] tag, logic [1:0] status, int sri, int tpmi, int rank, logic [19:0] capacity);
    rsp_t rsp;
    rsp = '0;
    rsp.tag = tag;
    rsp.status = status;
    if (status == STATUS_OK) begin
      rsp.sri = 2'(sri);
      rsp.tpmi = 5'(tpmi);
      rsp.rank = 2'(rank - 1);
      rsp.capacity = capacity;
    end
    if (status == STATUS_ERROR && request_errors != 8'hFF)
      request_errors++;
    response_count++;
    responses.push_back(rsp);
  endfunction

  // Serve requests in order until the head must wait for a UE
  local function void serve();
    req_t req;
    srs_ue ue;
    logic [7:0] distance;

    while (requests.size() > 0) begin
      req = requests[0];

      if (req.op == OP_RANK_OVERRIDE) begin
        rank_override(req);
        void'(requests.pop_front());
        continue;
      end

      if (req.coherence == 2'd3 || req.subset == 2'd3) begin
        respond(req.tag, STATUS_ERROR, 0, 0, 1, '0);
        void'(requests.pop_front());
        continue;
      end

      if (complete_ues.size() == 0)
        return;
      ue = complete_ues[0];
      distance = req.tag - ue.tag;

      if (distance == 8'd0) begin
        if (int'(req.num_res) + 1 == ue.resources)
          search(req, ue);
        else begin
          respond(req.tag, STATUS_ERROR, 0, 0, 1, '0);
          count_pairing_error();
        end
        release_head_ue();
        void'(requests.pop_front());
      end else if (distance < 8'd128) begin
        count_pairing_error();
        release_head_ue();
      end else begin
        respond(req.tag, STATUS_ERROR, 0, 0, 1, '0);
        void'(requests.pop_front());
      end
    end
  endfunction

  // Search over resource, rank and TPMI; a tie keeps the earlier job
  local function void search(req_t req, srs_ue ue);
    precoder_t p;
    logic [19:0] capacity;
    bit found;
    int best_sri;
    int best_tpmi;
    int best_rank;
    logic [19:0] best_capacity;

    foreach (capacity_words[i])
      capacity_words[i] = '0;
    found = 0;
    best_sri = 0;
    best_tpmi = 0;
    best_rank = 1;
    best_capacity = '0;

    for (int r = 0; r < ue.resources; r++) begin
      for (int rank = 1; rank <= 4; rank++) begin
        for (int tpmi = 0; tpmi < codebook_size(req.four_port[r], rank); tpmi++) begin
          if (!job_allowed(req.four_port[r], rank, tpmi, req.max_rank, req.coherence, req.subset))
            continue;
          p = codebook(req.four_port[r], rank, tpmi);
          capacity = job_capacity(ue.entries[r], p.v, int'(p.scale), rank);
          capacity_words[capacity_word_index(r, rank, tpmi)] = {1'b1, 11'd0, capacity};
          if (!found || capacity > best_capacity) begin
            found = 1;
            best_sri = r;
            best_tpmi = tpmi;
            best_rank = rank;
            best_capacity = capacity;
          end
        end
      end
    end

    cap_valid = 1;
    last_search_tag = req.tag;
    respond(req.tag, STATUS_OK, best_sri, best_tpmi, best_rank, best_capacity);
  endfunction

  local function void rank_override(req_t req);
    int rank;
    bit found;
    int best_sri;
    int best_tpmi;
    logic [19:0] best_capacity;
    logic [31:0] word;

    if (!cap_valid || req.tag != last_search_tag) begin
      respond(req.tag, STATUS_ERROR, 0, 0, 1, '0);
      return;
    end

    rank = int'(req.rank) + 1;
    found = 0;
    best_sri = 0;
    best_tpmi = 0;
    best_capacity = '0;
    for (int r = 0; r < 4; r++) begin
      for (int tpmi = 0; tpmi < codebook_size(1'b1, rank); tpmi++) begin
        word = capacity_words[capacity_word_index(r, rank, tpmi)];
        if (!word[31])
          continue;
        if (!found || word[19:0] > best_capacity) begin
          found = 1;
          best_sri = r;
          best_tpmi = tpmi;
          best_capacity = word[19:0];
        end
      end
    end

    if (found)
      respond(req.tag, STATUS_OK, best_sri, best_tpmi, rank, best_capacity);
    else
      respond(req.tag, STATUS_NO_CANDIDATE, 0, 0, 1, '0);
  endfunction

  // Capacity store word of the last completed search; words never written by a search read 0
  function logic [31:0] capacity_word(int index);
    return capacity_words[index];
  endfunction

  // Covariance entries of the oldest UE that no search has taken
  function bit head_entries(int resource, output resource_entries_t entries);
    if (complete_ues.size() == 0)
      return 0;
    entries = complete_ues[0].entries[resource];
    return 1;
  endfunction

  // Ring registers

  // Expected values once the block is at rest: no request in progress, and the core out of reset.
  function logic [31:0] read_reg(logic [7:0] addr);
    case (addr)
      REG_CAPABILITY: return 32'(lanes[3:0]);
      REG_CONFIG: return {23'd0, config_now.align_en, config_now.ki, config_now.kp};
      REG_STATUS: return {28'd0, cap_valid, 1'b0, complete_ues.size() > 0, 1'b0};
      REG_UE_COUNT: return {16'd0, ue_count};
      REG_ERROR_COUNT: return {8'd0, request_errors, pairing_errors, framing_errors};
      REG_RESPONSE_COUNT: return {16'd0, response_count};
      REG_ALIGN_R0, REG_ALIGN_R0 + 8'd1, REG_ALIGN_R0 + 8'd2, REG_ALIGN_R0 + 8'd3:
        return {align_slope[addr[1:0]], align_phase[addr[1:0]]};
      default: return '0;
    endcase
  endfunction

endclass
