// Pass control: reads each complete UE from the channel store, resource by resource and group by group.
// Resource 0 beats go alone, one every 3 cycles. For a later resource the reference beat and the resource beat of
// each receive port follow each other, again one resource beat every 3 cycles. Between groups the pass waits until
// the engine's accumulators are free and, for a non-reference resource, until the loop has put the next group's
// phase into the derotator. Each bank is released after its last read, and the store once the whole UE is read.

module cov_pass (
  input  logic       clk,
  input  logic       rst_n,

  // UE hand-over from ch_ingest; a dropped UE (framing_error) has its banks released at once
  input  logic       ue_valid,
  input  logic [1:0] ue_num_res,
  input  logic       framing_error,
  output logic       store_free,

  // Channel store
  output logic       st_rd_en,
  output logic [2:0] st_rd_bank,
  output logic [6:0] st_rd_addr,
  output logic       st_rel_en,
  output logic [2:0] st_rel_bank,

  // Covariance-store slots (search_seq)
  input  logic [3:0] res_free,
  output logic       res_start,
  output logic       res_done,
  output logic [1:0] res_index,

  // To align_fit and cov_engine
  //   pass_busy       a UE is in the pass, until its last group has left the accumulators
  //   res_begin       pulse: resource res_id starts (align_fit resets the loop and latches CONFIG)
  //   beat_tag_*      tag of the beat that the channel store delivers in this cycle: reference beat, last resource
  //                   beat of its group, group and resource
  //   phase_ready     pulse from align_fit: the derotator holds the phase of the next group
  //   grp_drained     pulse from cov_engine: the accumulators are free for the next group
  //   res_written     pulse from cov_engine: all entries of resource written_res are in the store
  output logic       pass_busy,
  output logic       res_begin,
  output logic [1:0] res_id,
  output logic       beat_tag_valid,
  output logic       beat_ref,
  output logic       beat_last,
  output logic [2:0] beat_group,
  output logic [1:0] beat_res,
  input  logic       phase_ready,
  input  logic       grp_drained,
  input  logic       res_written,
  input  logic [1:0] written_res
);

  // Cycles from st_rd_en to rd_valid of the channel store
  localparam int READ_LATENCY = 4;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_SLOT,
    WAIT_GROUP,
    READ,
    END_RESOURCE,
    FINISH
  } state_t;

  state_t     state;
  logic [1:0] num_res;
  logic [1:0] res;
  logic [2:0] group;
  logic [4:0] port;
  logic [1:0] slot;
  logic       phase_seen;
  logic       group_pending;
  logic       reference;
  logic       start_now;
  logic       group_go;
  logic       group_end;
  logic       release_own;
  logic       release_reference;
  logic       own_waiting;
  logic       reference_waiting;
  logic [2:0] own_bank;
  logic [2:0] reference_bank;
  logic       release_waiting;
  logic       flush_active;
  logic [2:0] flush_bank;
  logic       release_reg;
  logic [2:0] release_bank_reg;

  assign reference = res == 2'd0;
  assign start_now = state == WAIT_SLOT && res_free[res] && !res_written;
  assign group_go = state == WAIT_GROUP && !group_pending && (phase_seen || (reference && group != 3'd0));
  assign group_end = state == READ && slot == 2'd2 && port == 5'd31;

  // Sequence of resources and groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      num_res <= 2'd0;
      res <= 2'd0;
      group <= 3'd0;
      port <= 5'd0;
      slot <= 2'd0;
      pass_busy <= 1'b0;
      store_free <= 1'b0;
    end else begin
      store_free <= 1'b0;
      case (state)
        IDLE: begin
          if (ue_valid) begin
            num_res <= ue_num_res;
            res <= 2'd0;
            pass_busy <= 1'b1;
            state <= WAIT_SLOT;
          end
        end
        WAIT_SLOT: begin
          if (start_now) begin
            group <= 3'd0;
            state <= WAIT_GROUP;
          end
        end
        WAIT_GROUP: begin
          if (group_go) begin
            port <= 5'd0;
            slot <= 2'd0;
            state <= READ;
          end
        end
        READ: begin
          slot <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
          if (slot == 2'd2) begin
            port <= port + 5'd1;
          end
          if (group_end) begin
            group <= group + 3'd1;
            state <= group == 3'd7 ? END_RESOURCE : WAIT_GROUP;
          end
        end
        END_RESOURCE: begin
          if (reference || phase_seen) begin
            if (res == num_res) begin
              state <= FINISH;
            end else begin
              res <= res + 2'd1;
              state <= WAIT_SLOT;
            end
          end
        end
        default: begin
          if (!group_pending && !release_waiting) begin
            store_free <= 1'b1;
            pass_busy <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Loop and engine hand-shakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_seen <= 1'b0;
      group_pending <= 1'b0;
    end else begin
      if (phase_ready) begin
        phase_seen <= 1'b1;
      end else if (group_go || (state == END_RESOURCE && phase_seen)) begin
        phase_seen <= 1'b0;
      end
      if (group_go) begin
        group_pending <= 1'b1;
      end else if (grp_drained) begin
        group_pending <= 1'b0;
      end
    end
  end

  // Slot hand-shake; a done shares res_index, so a start waits for a cycle without one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_start <= 1'b0;
      res_done <= 1'b0;
      res_index <= 2'd0;
      res_begin <= 1'b0;
      res_id <= 2'd0;
    end else begin
      res_start <= start_now;
      res_done <= res_written;
      res_index <= res_written ? written_res : res;
      res_begin <= start_now;
      res_id <= res;
    end
  end

  // Read issue: slot 0 reads the reference bank, slot 1 the resource bank of a later resource
  logic       issue;
  logic       issue_ref;
  logic [2:0] issue_bank;

  assign issue = state == READ && (slot == 2'd0 || (slot == 2'd1 && !reference));
  assign issue_ref = slot == 2'd0 && !reference;
  assign issue_bank = slot == 2'd0 ? {2'd0, group[2]} : {res, group[2]};

  logic [6:0] issue_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_rd_en <= 1'b0;
    end else begin
      st_rd_en <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      st_rd_bank <= issue_bank;
      st_rd_addr <= {group[1:0], port};
      issue_tag <= {issue_ref, !issue_ref && port == 5'd31, group, res};
    end
  end

  // Tags follow the read through the store
  logic       tag_valid [READ_LATENCY];
  logic [6:0] tag [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_LATENCY; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= st_rd_en;
      for (int i = 1; i < READ_LATENCY; i++) begin
        tag_valid[i] <= tag_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= issue_tag;
    for (int i = 1; i < READ_LATENCY; i++) begin
      tag[i] <= tag[i - 1];
    end
  end

  assign beat_tag_valid = tag_valid[READ_LATENCY - 1];
  assign {beat_ref, beat_last, beat_group, beat_res} = tag[READ_LATENCY - 1];

  // Bank releases. A resource bank is read for the last time in groups 3 and 7 of its resource, the reference banks
  // in those groups of the last resource; a UE of one resource releases its reference banks after resource 0.
  assign release_own = group_end && group[1:0] == 2'd3 && (!reference || num_res == 2'd0);
  assign release_reference = group_end && group[1:0] == 2'd3 && !reference && res == num_res;
  assign release_waiting = own_waiting || reference_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_waiting <= 1'b0;
      reference_waiting <= 1'b0;
      own_bank <= 3'd0;
      reference_bank <= 3'd0;
      flush_active <= 1'b0;
      flush_bank <= 3'd0;
      release_reg <= 1'b0;
      release_bank_reg <= 3'd0;
    end else begin
      if (framing_error) begin
        flush_active <= 1'b1;
        flush_bank <= 3'd1;
        release_reg <= 1'b0;
      end else if (flush_active) begin
        release_reg <= 1'b1;
        release_bank_reg <= flush_bank;
        flush_bank <= flush_bank + 3'd1;
        flush_active <= flush_bank != 3'd7;
      end else if (own_waiting) begin
        release_reg <= 1'b1;
        release_bank_reg <= own_bank;
        own_waiting <= 1'b0;
      end else if (reference_waiting) begin
        release_reg <= 1'b1;
        release_bank_reg <= reference_bank;
        reference_waiting <= 1'b0;
      end else begin
        release_reg <= 1'b0;
      end
      if (release_own) begin
        own_waiting <= 1'b1;
        own_bank <= {res, group[2]};
      end
      if (release_reference) begin
        reference_waiting <= 1'b1;
        reference_bank <= {2'd0, group[2]};
      end
    end
  end

  // A dropped UE releases bank 0 in the cycle of its error, ahead of the next UE's first write
  assign st_rel_en = release_reg || framing_error;
  assign st_rel_bank = framing_error ? 3'd0 : release_bank_reg;

  // A UE arrives only while the store is free, and drops happen only outside a pass
  ue_while_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ue_valid |-> state == IDLE);

  drop_while_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    framing_error |-> state == IDLE && !release_waiting);

endmodule
