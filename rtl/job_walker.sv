// Steps through the allowed jobs of a search in the order resource, rank, TPMI, one job a cycle

module job_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        step,
  input  logic [79:0] counts,
  output logic [3:0]  block,
  output logic [4:0]  tpmi,
  output logic [7:0]  index
);

  // counts holds the allowed TPMIs of block {resource, layers} in bits [5b+4:5b]
  logic [15:0] nonempty;
  logic [4:0]  block_count;
  logic [4:0]  tpmi_next;
  logic        block_end;
  logic        next_found;
  logic [3:0]  next_block;
  logic [3:0]  first_block;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      nonempty[b] = counts[5*b +: 5] != 5'd0;
    end
  end

  assign block_count = counts[5*block +: 5];
  assign tpmi_next = tpmi + 5'd1;
  assign block_end = tpmi_next >= block_count;

  // Next nonempty block above the current one
  always_comb begin
    next_found = 1'b0;
    next_block = block;
    for (int b = 15; b >= 0; b--) begin
      if (nonempty[b] && b > block) begin
        next_found = 1'b1;
        next_block = b[3:0];
      end
    end
  end

  // First nonempty block
  always_comb begin
    first_block = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (nonempty[b]) begin
        first_block = b[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block <= 4'd0;
      tpmi <= 5'd0;
      index <= 8'd0;
    end else if (load) begin
      block <= first_block;
      tpmi <= 5'd0;
      index <= 8'd0;
    end else if (step) begin
      index <= index + 8'd1;
      if (!block_end) begin
        tpmi <= tpmi_next;
      end else if (next_found) begin
        block <= next_block;
        tpmi <= 5'd0;
      end
    end
  end

endmodule
