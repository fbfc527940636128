// LF pivot and reciprocal: r = 1 / max(t, sigma), six cycles from operands to result
// The issue cycle picks the pivot and takes the first step of the restoring division floor(2^31 / m). Five
// pipeline stages then take the other 14 steps, three at a time and two in the last, which also forms the
// result. A new pair may be issued on every cycle.

module lf_recip (
  input  logic        clk,
  input  logic [26:0] t,
  input  logic [26:0] sigma,
  output logic [26:0] r
);

  logic        t_above;
  logic [26:0] pivot;
  logic [16:0] first_rem;
  logic [17:0] first_trial;

  logic        exact_q [5];
  logic [9:0]  exp_q [5];
  logic [15:0] divisor_q [5];
  logic [16:0] rem_q [5];
  logic [15:0] quot_q [5];

  // Pivot: t when t >= sigma, else sigma (sigma is positive)
  always_comb begin
    t_above = !t[26] && t[15] && ({!t[25], t[24:0]} >= {!sigma[25], sigma[24:0]});
    pivot = t_above ? t : sigma;
    first_rem = 17'h10000 - {1'b0, pivot[15:0]};
    first_trial = {first_rem, 1'b0} - {2'd0, pivot[15:0]};
  end

  always_ff @(posedge clk) begin
    exact_q[0] <= pivot[15:0] == 16'h8000;
    exp_q[0] <= 10'd0 - pivot[25:16];
    divisor_q[0] <= pivot[15:0];
    rem_q[0] <= first_trial[17] ? {first_rem[15:0], 1'b0} : first_trial[16:0];
    quot_q[0] <= {14'd0, 1'b1, !first_trial[17]};
  end

  // Division stages
  for (genvar s = 0; s < 4; s++) begin : g_stage
    logic [16:0] rem;
    logic [15:0] quot;
    logic [17:0] trial;

    always_comb begin
      rem = rem_q[s];
      quot = quot_q[s];
      for (int i = 0; i < 3; i++) begin
        trial = {rem, 1'b0} - {2'd0, divisor_q[s]};
        quot = {quot[14:0], !trial[17]};
        rem = trial[17] ? {rem[15:0], 1'b0} : trial[16:0];
      end
    end

    always_ff @(posedge clk) begin
      exact_q[s+1] <= exact_q[s];
      exp_q[s+1] <= exp_q[s];
      divisor_q[s+1] <= divisor_q[s];
      rem_q[s+1] <= rem;
      quot_q[s+1] <= quot;
    end
  end

  // Last two steps and the result
  logic [16:0] last_rem;
  logic [15:0] last_quot;
  logic [17:0] last_trial;

  always_comb begin
    last_rem = rem_q[4];
    last_quot = quot_q[4];
    for (int i = 0; i < 2; i++) begin
      last_trial = {last_rem, 1'b0} - {2'd0, divisor_q[4]};
      last_quot = {last_quot[14:0], !last_trial[17]};
      last_rem = last_trial[17] ? {last_rem[15:0], 1'b0} : last_trial[16:0];
    end
  end

  always_ff @(posedge clk) begin
    if (exact_q[4])
      r <= {1'b0, exp_q[4], 16'h8000};
    else
      r <= {1'b0, exp_q[4] - 10'd1, last_quot};
  end

endmodule
