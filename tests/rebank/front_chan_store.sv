// Channel store of release 3.0 for the front-end testbench, connected as in the top level

module front_chan_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_en,
  input  logic [2:0]   wr_bank,
  input  logic [6:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [2:0]   rd_bank,
  input  logic [6:0]   rd_addr,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  input  logic         rel_en,
  input  logic [2:0]   rel_bank
);

  chan_store u_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .wr_en     (wr_en),
    .wr_bank   (wr_bank[2:1]),
    .wr_addr   ({wr_bank[0], wr_addr}),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_bank   (rd_bank[2:1]),
    .rd_addr   ({rd_bank[0], rd_addr}),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rel_en    (rel_en),
    .rel_half  (rel_bank)
  );

endmodule
