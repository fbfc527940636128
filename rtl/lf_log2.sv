// Layer capacity min(max(0, -log2(y)), 2^22 - 1) of a positive LF value, three cycles
// log2 is read from a 64-segment table of G[j] = round(65536 log2(1 + j/64)) with linear interpolation over
// the nine low mantissa bits, as a fixed-point value with 16 fraction bits. The first cycle reads the
// table, the second interpolates and negates, and the clamp follows in the third, into the caller's
// register.

module lf_log2 (
  input  logic        clk,
  input  logic [26:0] y,
  output logic [21:0] capacity
);

  logic [15:0] base;
  logic [10:0] step;

  logic [9:0]  exp_q;
  logic [15:0] base_q;
  logic [10:0] step_q;
  logic [8:0]  fraction_q;

  logic signed [27:0] value_q;

  // Table G[i] and G[i+1] - G[i]
  always_comb begin
    case (y[14:9])
      6'd0:  begin base = 16'd0;     step = 11'd1466; end
      6'd1:  begin base = 16'd1466;  step = 11'd1443; end
      6'd2:  begin base = 16'd2909;  step = 11'd1422; end
      6'd3:  begin base = 16'd4331;  step = 11'd1401; end
      6'd4:  begin base = 16'd5732;  step = 11'd1380; end
      6'd5:  begin base = 16'd7112;  step = 11'd1361; end
      6'd6:  begin base = 16'd8473;  step = 11'd1341; end
      6'd7:  begin base = 16'd9814;  step = 11'd1322; end
      6'd8:  begin base = 16'd11136; step = 11'd1304; end
      6'd9:  begin base = 16'd12440; step = 11'd1287; end
      6'd10: begin base = 16'd13727; step = 11'd1269; end
      6'd11: begin base = 16'd14996; step = 11'd1252; end
      6'd12: begin base = 16'd16248; step = 11'd1236; end
      6'd13: begin base = 16'd17484; step = 11'd1220; end
      6'd14: begin base = 16'd18704; step = 11'd1205; end
      6'd15: begin base = 16'd19909; step = 11'd1189; end
      6'd16: begin base = 16'd21098; step = 11'd1174; end
      6'd17: begin base = 16'd22272; step = 11'd1161; end
      6'd18: begin base = 16'd23433; step = 11'd1146; end
      6'd19: begin base = 16'd24579; step = 11'd1132; end
      6'd20: begin base = 16'd25711; step = 11'd1119; end
      6'd21: begin base = 16'd26830; step = 11'd1106; end
      6'd22: begin base = 16'd27936; step = 11'd1093; end
      6'd23: begin base = 16'd29029; step = 11'd1080; end
      6'd24: begin base = 16'd30109; step = 11'd1069; end
      6'd25: begin base = 16'd31178; step = 11'd1056; end
      6'd26: begin base = 16'd32234; step = 11'd1045; end
      6'd27: begin base = 16'd33279; step = 11'd1033; end
      6'd28: begin base = 16'd34312; step = 11'd1022; end
      6'd29: begin base = 16'd35334; step = 11'd1012; end
      6'd30: begin base = 16'd36346; step = 11'd1000; end
      6'd31: begin base = 16'd37346; step = 11'd990;  end
      6'd32: begin base = 16'd38336; step = 11'd980;  end
      6'd33: begin base = 16'd39316; step = 11'd970;  end
      6'd34: begin base = 16'd40286; step = 11'd960;  end
      6'd35: begin base = 16'd41246; step = 11'd950;  end
      6'd36: begin base = 16'd42196; step = 11'd941;  end
      6'd37: begin base = 16'd43137; step = 11'd931;  end
      6'd38: begin base = 16'd44068; step = 11'd922;  end
      6'd39: begin base = 16'd44990; step = 11'd914;  end
      6'd40: begin base = 16'd45904; step = 11'd905;  end
      6'd41: begin base = 16'd46809; step = 11'd896;  end
      6'd42: begin base = 16'd47705; step = 11'd888;  end
      6'd43: begin base = 16'd48593; step = 11'd879;  end
      6'd44: begin base = 16'd49472; step = 11'd872;  end
      6'd45: begin base = 16'd50344; step = 11'd863;  end
      6'd46: begin base = 16'd51207; step = 11'd856;  end
      6'd47: begin base = 16'd52063; step = 11'd848;  end
      6'd48: begin base = 16'd52911; step = 11'd840;  end
      6'd49: begin base = 16'd53751; step = 11'd833;  end
      6'd50: begin base = 16'd54584; step = 11'd826;  end
      6'd51: begin base = 16'd55410; step = 11'd819;  end
      6'd52: begin base = 16'd56229; step = 11'd811;  end
      6'd53: begin base = 16'd57040; step = 11'd805;  end
      6'd54: begin base = 16'd57845; step = 11'd798;  end
      6'd55: begin base = 16'd58643; step = 11'd791;  end
      6'd56: begin base = 16'd59434; step = 11'd785;  end
      6'd57: begin base = 16'd60219; step = 11'd778;  end
      6'd58: begin base = 16'd60997; step = 11'd772;  end
      6'd59: begin base = 16'd61769; step = 11'd765;  end
      6'd60: begin base = 16'd62534; step = 11'd760;  end
      6'd61: begin base = 16'd63294; step = 11'd753;  end
      6'd62: begin base = 16'd64047; step = 11'd747;  end
      default: begin base = 16'd64794; step = 11'd742; end
    endcase
  end

  always_ff @(posedge clk) begin
    exp_q  <= y[25:16];
    base_q <= base;
    step_q <= step;
    fraction_q <= y[8:0];
  end

  // Interpolate and negate
  always_ff @(posedge clk) begin
    value_q <= -({{2{exp_q[9]}}, exp_q, 16'd0} + {12'd0, base_q} + {17'd0, 11'((20'(step_q) * 20'(fraction_q)) >> 9)});
  end

  // Clamp
  always_comb begin
    if (value_q < 0)
      capacity = 22'd0;
    else if (value_q > 28'sd4194303)
      capacity = 22'h3FFFFF;
    else
      capacity = value_q[21:0];
  end

endmodule
