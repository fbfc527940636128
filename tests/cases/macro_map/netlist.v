// Case for the macro map check: three macros of the 3.0 stores
module sunshiner_srs (input clk);
  fakeram7_256x32 \u_chan_store.g_macro[0].u_sram.u_macro  (.clk(clk));
  fakeram7_256x32 \u_chan_store.g_macro[5].u_sram.u_macro  (.clk(clk));
  fakeram7_256x32 \u_cov_store.g_macro[1].u_sram.u_macro  (.clk(clk));
endmodule
