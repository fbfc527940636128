// Reset synchronizer with an early output for the ports' ready registers

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_n
);

  logic s1;
  logic s2;
  logic s3;

  // Synchronizer, then the logic's reset register. Both edges are synchronized because the scan flops have no
  // asynchronous clear. rst_early_n leads rst_n by one cycle, so a ready register reset by it falls first.
  always_ff @(posedge clk) begin
    s1 <= rst_in_n;
    s2 <= s1;
    s3 <= s2;
  end

  // Scan bypass, so that the reset port controls reset in test mode
  assign rst_early_n = test_mode ? rst_in_n : s2;
  assign rst_n = test_mode ? rst_in_n : s3;

endmodule
