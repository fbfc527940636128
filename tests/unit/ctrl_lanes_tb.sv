// The sequencer testbench at the smallest and largest accepted lane counts

module ctrl_tb_lanes2;
  ctrl_tb #(.LANES(2)) bench ();
endmodule

module ctrl_tb_lanes8;
  ctrl_tb #(.LANES(8)) bench ();
endmodule
