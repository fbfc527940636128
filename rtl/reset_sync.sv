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
  // Built from kit cells so that synthesis cannot fold it into the logic behind it. Folded into complex
  // gates, the port reached the reset nets through reconvergent paths even with test_mode low, where an
  // edge of the asynchronous port could glitch them.
  logic test_mode_n;
  logic port_path;
  logic early_path;
  logic sync_path;

  INVx1_ASAP7_75t_R u_test_mode_n (.A(test_mode), .Y(test_mode_n));
  OR2x2_ASAP7_75t_R u_port_path (.A(rst_in_n), .B(test_mode_n), .Y(port_path));
  OR2x2_ASAP7_75t_R u_early_path (.A(s2), .B(test_mode), .Y(early_path));
  OR2x2_ASAP7_75t_R u_sync_path (.A(s3), .B(test_mode), .Y(sync_path));
  AND2x2_ASAP7_75t_R u_early_out (.A(port_path), .B(early_path), .Y(rst_early_n));
  AND2x2_ASAP7_75t_R u_sync_out (.A(port_path), .B(sync_path), .Y(rst_n));

endmodule
