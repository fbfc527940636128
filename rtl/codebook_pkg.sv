// Uplink codebook of 3GPP TS 38.211 section 6.3.1.5 (transform precoding disabled), as the lanes take it

package codebook_pkg;

  // Entry codes of V on the job bus
  localparam logic [2:0] ZR = 3'd0;
  localparam logic [2:0] P1 = 3'd1;
  localparam logic [2:0] M1 = 3'd2;
  localparam logic [2:0] PJ = 3'd3;
  localparam logic [2:0] MJ = 3'd4;

  // Scale class codes (c = 2, 4, 8, 12, 16)
  localparam logic [2:0] SCALE_2 = 3'd0;
  localparam logic [2:0] SCALE_4 = 3'd1;
  localparam logic [2:0] SCALE_8 = 3'd2;
  localparam logic [2:0] SCALE_12 = 3'd3;
  localparam logic [2:0] SCALE_16 = 3'd4;

  // Matrix builders: arguments follow the rows of V (port 0 first), entry (port i, layer l) lands in bits 3(4l+i)
  function automatic logic [47:0] one_layer(input logic [2:0] a0, input logic [2:0] a1, input logic [2:0] a2,
                                            input logic [2:0] a3);
    one_layer = {36'd0, a3, a2, a1, a0};
  endfunction

  function automatic logic [47:0] two_layers(input logic [2:0] a0, input logic [2:0] b0,
                                             input logic [2:0] a1, input logic [2:0] b1,
                                             input logic [2:0] a2, input logic [2:0] b2,
                                             input logic [2:0] a3, input logic [2:0] b3);
    two_layers = {24'd0, b3, b2, b1, b0, a3, a2, a1, a0};
  endfunction

  function automatic logic [47:0] three_layers(input logic [2:0] a0, input logic [2:0] b0, input logic [2:0] c0,
                                               input logic [2:0] a1, input logic [2:0] b1, input logic [2:0] c1,
                                               input logic [2:0] a2, input logic [2:0] b2, input logic [2:0] c2,
                                               input logic [2:0] a3, input logic [2:0] b3, input logic [2:0] c3);
    three_layers = {12'd0, c3, c2, c1, c0, b3, b2, b1, b0, a3, a2, a1, a0};
  endfunction

  function automatic logic [47:0] four_layers(
      input logic [2:0] a0, input logic [2:0] b0, input logic [2:0] c0, input logic [2:0] d0,
      input logic [2:0] a1, input logic [2:0] b1, input logic [2:0] c1, input logic [2:0] d1,
      input logic [2:0] a2, input logic [2:0] b2, input logic [2:0] c2, input logic [2:0] d2,
      input logic [2:0] a3, input logic [2:0] b3, input logic [2:0] c3, input logic [2:0] d3);
    four_layers = {d3, d2, d1, d0, c3, c2, c1, c0, b3, b2, b1, b0, a3, a2, a1, a0};
  endfunction

  // Two antenna ports, rank 1
  function automatic logic [47:0] two_port_rank1(input logic [4:0] tpmi);
    case (tpmi)
      5'd0: two_port_rank1 = one_layer(P1, ZR, ZR, ZR);
      5'd1: two_port_rank1 = one_layer(ZR, P1, ZR, ZR);
      5'd2: two_port_rank1 = one_layer(P1, P1, ZR, ZR);
      5'd3: two_port_rank1 = one_layer(P1, M1, ZR, ZR);
      5'd4: two_port_rank1 = one_layer(P1, PJ, ZR, ZR);
      5'd5: two_port_rank1 = one_layer(P1, MJ, ZR, ZR);
      default: two_port_rank1 = '0;
    endcase
  endfunction

  // Two antenna ports, rank 2
  function automatic logic [47:0] two_port_rank2(input logic [4:0] tpmi);
    case (tpmi)
      5'd0: two_port_rank2 = two_layers(P1, ZR, ZR, P1, ZR, ZR, ZR, ZR);
      5'd1: two_port_rank2 = two_layers(P1, P1, P1, M1, ZR, ZR, ZR, ZR);
      5'd2: two_port_rank2 = two_layers(P1, P1, PJ, MJ, ZR, ZR, ZR, ZR);
      default: two_port_rank2 = '0;
    endcase
  endfunction

  // Four antenna ports, rank 1
  function automatic logic [47:0] four_port_rank1(input logic [4:0] tpmi);
    case (tpmi)
      5'd0: four_port_rank1 = one_layer(P1, ZR, ZR, ZR);
      5'd1: four_port_rank1 = one_layer(ZR, P1, ZR, ZR);
      5'd2: four_port_rank1 = one_layer(ZR, ZR, P1, ZR);
      5'd3: four_port_rank1 = one_layer(ZR, ZR, ZR, P1);
      5'd4: four_port_rank1 = one_layer(P1, ZR, P1, ZR);
      5'd5: four_port_rank1 = one_layer(P1, ZR, M1, ZR);
      5'd6: four_port_rank1 = one_layer(P1, ZR, PJ, ZR);
      5'd7: four_port_rank1 = one_layer(P1, ZR, MJ, ZR);
      5'd8: four_port_rank1 = one_layer(ZR, P1, ZR, P1);
      5'd9: four_port_rank1 = one_layer(ZR, P1, ZR, M1);
      5'd10: four_port_rank1 = one_layer(ZR, P1, ZR, PJ);
      5'd11: four_port_rank1 = one_layer(ZR, P1, ZR, MJ);
      5'd12: four_port_rank1 = one_layer(P1, P1, P1, P1);
      5'd13: four_port_rank1 = one_layer(P1, P1, PJ, PJ);
      5'd14: four_port_rank1 = one_layer(P1, P1, M1, M1);
      5'd15: four_port_rank1 = one_layer(P1, P1, MJ, MJ);
      5'd16: four_port_rank1 = one_layer(P1, PJ, P1, PJ);
      5'd17: four_port_rank1 = one_layer(P1, PJ, PJ, M1);
      5'd18: four_port_rank1 = one_layer(P1, PJ, M1, MJ);
      5'd19: four_port_rank1 = one_layer(P1, PJ, MJ, P1);
      5'd20: four_port_rank1 = one_layer(P1, M1, P1, M1);
      5'd21: four_port_rank1 = one_layer(P1, M1, PJ, MJ);
      5'd22: four_port_rank1 = one_layer(P1, M1, M1, P1);
      5'd23: four_port_rank1 = one_layer(P1, M1, MJ, PJ);
      5'd24: four_port_rank1 = one_layer(P1, MJ, P1, MJ);
      5'd25: four_port_rank1 = one_layer(P1, MJ, PJ, P1);
      5'd26: four_port_rank1 = one_layer(P1, MJ, M1, PJ);
      5'd27: four_port_rank1 = one_layer(P1, MJ, MJ, M1);
      default: four_port_rank1 = '0;
    endcase
  endfunction

  // Four antenna ports, rank 2
  function automatic logic [47:0] four_port_rank2(input logic [4:0] tpmi);
    case (tpmi)
      5'd0: four_port_rank2 = two_layers(P1, ZR, ZR, P1, ZR, ZR, ZR, ZR);
      5'd1: four_port_rank2 = two_layers(P1, ZR, ZR, ZR, ZR, P1, ZR, ZR);
      5'd2: four_port_rank2 = two_layers(P1, ZR, ZR, ZR, ZR, ZR, ZR, P1);
      5'd3: four_port_rank2 = two_layers(ZR, ZR, P1, ZR, ZR, P1, ZR, ZR);
      5'd4: four_port_rank2 = two_layers(ZR, ZR, P1, ZR, ZR, ZR, ZR, P1);
      5'd5: four_port_rank2 = two_layers(ZR, ZR, ZR, ZR, P1, ZR, ZR, P1);
      5'd6: four_port_rank2 = two_layers(P1, ZR, ZR, P1, P1, ZR, ZR, MJ);
      5'd7: four_port_rank2 = two_layers(P1, ZR, ZR, P1, P1, ZR, ZR, PJ);
      5'd8: four_port_rank2 = two_layers(P1, ZR, ZR, P1, MJ, ZR, ZR, P1);
      5'd9: four_port_rank2 = two_layers(P1, ZR, ZR, P1, MJ, ZR, ZR, M1);
      5'd10: four_port_rank2 = two_layers(P1, ZR, ZR, P1, M1, ZR, ZR, MJ);
      5'd11: four_port_rank2 = two_layers(P1, ZR, ZR, P1, M1, ZR, ZR, PJ);
      5'd12: four_port_rank2 = two_layers(P1, ZR, ZR, P1, PJ, ZR, ZR, P1);
      5'd13: four_port_rank2 = two_layers(P1, ZR, ZR, P1, PJ, ZR, ZR, M1);
      5'd14: four_port_rank2 = two_layers(P1, P1, P1, P1, P1, M1, P1, M1);
      5'd15: four_port_rank2 = two_layers(P1, P1, P1, P1, PJ, MJ, PJ, MJ);
      5'd16: four_port_rank2 = two_layers(P1, P1, PJ, PJ, P1, M1, PJ, MJ);
      5'd17: four_port_rank2 = two_layers(P1, P1, PJ, PJ, PJ, MJ, M1, P1);
      5'd18: four_port_rank2 = two_layers(P1, P1, M1, M1, P1, M1, M1, P1);
      5'd19: four_port_rank2 = two_layers(P1, P1, M1, M1, PJ, MJ, MJ, PJ);
      5'd20: four_port_rank2 = two_layers(P1, P1, MJ, MJ, P1, M1, MJ, PJ);
      5'd21: four_port_rank2 = two_layers(P1, P1, MJ, MJ, PJ, MJ, P1, M1);
      default: four_port_rank2 = '0;
    endcase
  endfunction

  // Four antenna ports, rank 3
  function automatic logic [47:0] four_port_rank3(input logic [4:0] tpmi);
    case (tpmi)
      5'd0: four_port_rank3 = three_layers(P1, ZR, ZR, ZR, P1, ZR, ZR, ZR, P1, ZR, ZR, ZR);
      5'd1: four_port_rank3 = three_layers(P1, ZR, ZR, ZR, P1, ZR, P1, ZR, ZR, ZR, ZR, P1);
      5'd2: four_port_rank3 = three_layers(P1, ZR, ZR, ZR, P1, ZR, M1, ZR, ZR, ZR, ZR, P1);
      5'd3: four_port_rank3 = three_layers(P1, P1, P1, P1, M1, P1, P1, P1, M1, P1, M1, M1);
      5'd4: four_port_rank3 = three_layers(P1, P1, P1, P1, M1, P1, PJ, PJ, MJ, PJ, MJ, MJ);
      5'd5: four_port_rank3 = three_layers(P1, P1, P1, M1, P1, M1, P1, P1, M1, M1, P1, P1);
      5'd6: four_port_rank3 = three_layers(P1, P1, P1, M1, P1, M1, PJ, PJ, MJ, MJ, PJ, PJ);
      default: four_port_rank3 = '0;
    endcase
  endfunction

  // Four antenna ports, rank 4
  function automatic logic [47:0] four_port_rank4(input logic [4:0] tpmi);
    case (tpmi)
      5'd0: four_port_rank4 = four_layers(P1, ZR, ZR, ZR, ZR, P1, ZR, ZR, ZR, ZR, P1, ZR, ZR, ZR, ZR, P1);
      5'd1: four_port_rank4 = four_layers(P1, P1, ZR, ZR, ZR, ZR, P1, P1, P1, M1, ZR, ZR, ZR, ZR, P1, M1);
      5'd2: four_port_rank4 = four_layers(P1, P1, ZR, ZR, ZR, ZR, P1, P1, PJ, MJ, ZR, ZR, ZR, ZR, PJ, MJ);
      5'd3: four_port_rank4 = four_layers(P1, P1, P1, P1, P1, M1, P1, M1, P1, P1, M1, M1, P1, M1, M1, P1);
      5'd4: four_port_rank4 = four_layers(P1, P1, P1, P1, P1, M1, P1, M1, PJ, PJ, MJ, MJ, PJ, MJ, MJ, PJ);
      default: four_port_rank4 = '0;
    endcase
  endfunction

  // Precoder V of one codebook entry; layers is the rank minus one
  function automatic logic [47:0] cb_matrix(input logic four_port, input logic [1:0] layers, input logic [4:0] tpmi);
    if (four_port) begin
      case (layers)
        2'd0: cb_matrix = four_port_rank1(tpmi);
        2'd1: cb_matrix = four_port_rank2(tpmi);
        2'd2: cb_matrix = four_port_rank3(tpmi);
        default: cb_matrix = four_port_rank4(tpmi);
      endcase
    end else begin
      case (layers)
        2'd0: cb_matrix = two_port_rank1(tpmi);
        2'd1: cb_matrix = two_port_rank2(tpmi);
        default: cb_matrix = '0;
      endcase
    end
  endfunction

  // Scale class of one codebook entry
  function automatic logic [2:0] cb_scale(input logic four_port, input logic [1:0] layers, input logic [4:0] tpmi);
    if (!four_port) begin
      if (layers == 2'd1 && tpmi != 5'd0) begin
        cb_scale = SCALE_4;
      end else begin
        cb_scale = SCALE_2;
      end
    end else begin
      case (layers)
        2'd0: cb_scale = SCALE_4;
        2'd1: cb_scale = (tpmi >= 5'd14) ? SCALE_8 : SCALE_4;
        2'd2: cb_scale = (tpmi >= 5'd3) ? SCALE_12 : SCALE_4;
        default: begin
          if (tpmi >= 5'd3) begin
            cb_scale = SCALE_16;
          end else if (tpmi >= 5'd1) begin
            cb_scale = SCALE_8;
          end else begin
            cb_scale = SCALE_4;
          end
        end
      endcase
    end
  endfunction

  // Allowed entries of one rank: within every rank the entries are ordered non-coherent, partially coherent,
  // fully coherent, so the allowed set is a prefix of the TPMIs. limit is min(coherence, subset): 0 N, 1 P, 2 F.
  function automatic logic [4:0] cb_allowed_count(input logic four_port, input logic [1:0] layers,
                                                  input logic [1:0] limit);
    logic [4:0] non_coherent;
    logic [4:0] partial;
    logic [4:0] full;
    if (four_port) begin
      case (layers)
        2'd0: begin
          non_coherent = 5'd4;
          partial = 5'd12;
          full = 5'd28;
        end
        2'd1: begin
          non_coherent = 5'd6;
          partial = 5'd14;
          full = 5'd22;
        end
        2'd2: begin
          non_coherent = 5'd1;
          partial = 5'd3;
          full = 5'd7;
        end
        default: begin
          non_coherent = 5'd1;
          partial = 5'd3;
          full = 5'd5;
        end
      endcase
    end else begin
      case (layers)
        2'd0: begin
          non_coherent = 5'd2;
          partial = 5'd2;
          full = 5'd6;
        end
        2'd1: begin
          non_coherent = 5'd1;
          partial = 5'd1;
          full = 5'd3;
        end
        default: begin
          non_coherent = 5'd0;
          partial = 5'd0;
          full = 5'd0;
        end
      endcase
    end
    case (limit)
      2'd0: cb_allowed_count = non_coherent;
      2'd1: cb_allowed_count = partial;
      default: cb_allowed_count = full;
    endcase
  endfunction

  // Capacity-store words of one resource per rank (the four-port sizes) and the first word of each rank
  function automatic logic [4:0] cb_rank_size(input logic [1:0] layers);
    case (layers)
      2'd0: cb_rank_size = 5'd28;
      2'd1: cb_rank_size = 5'd22;
      2'd2: cb_rank_size = 5'd7;
      default: cb_rank_size = 5'd5;
    endcase
  endfunction

  function automatic logic [7:0] cb_block_base(input logic [1:0] resource, input logic [1:0] layers);
    logic [7:0] resource_base;
    logic [7:0] rank_base;
    resource_base = {resource, 6'd0} - {5'd0, resource, 1'b0};
    case (layers)
      2'd0: rank_base = 8'd0;
      2'd1: rank_base = 8'd28;
      2'd2: rank_base = 8'd50;
      default: rank_base = 8'd57;
    endcase
    cb_block_base = resource_base + rank_base;
  endfunction

endpackage
