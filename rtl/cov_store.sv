// Covariance store: 320 entries of 64 bits spread over three 128x64 macros, entry e in macro e mod 3 at word e div 3.
// A broadcast read takes the same word of all three macros into the 192-bit broadcast register, 2 cycles after the
// issue register. Reads have priority, so wr_ready is low in every cycle with rd_en.

module cov_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [8:0]   wr_entry,
  input  logic [63:0]  wr_data,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic         bc_valid,
  output logic [191:0] bc_data
);

  localparam int WAYS = 3;
  localparam logic [8:0] ENTRIES = 9'd320;
  localparam logic [6:0] WORDS = 7'd107;

  // Write handshake
  logic write_take;

  assign wr_ready = rst_n && !rd_en;
  assign write_take = wr_valid && wr_ready;

  // Entry to way and word. e div 3 is (e * 171) >> 9, exact for every e below 512.
  logic [16:0]     entry_scaled;
  logic [6:0]      write_word;
  logic [8:0]      word_times_three;
  logic [1:0]      write_way;
  logic [WAYS-1:0] write_select;

  assign entry_scaled = wr_entry * 8'd171;
  assign write_word = 7'(entry_scaled >> 9);
  assign word_times_three = {1'b0, write_word, 1'b0} + {2'b00, write_word};
  assign write_way = 2'(wr_entry - word_times_three);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      write_select[w] = write_take && write_way == 2'(w);
    end
  end

  // Issue register, driving the macro pins
  logic [WAYS-1:0] issue_ce;
  logic            issue_we;
  logic            issue_read;
  logic [6:0]      issue_addr;
  logic [63:0]     issue_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ce <= '0;
      issue_we <= 1'b0;
      issue_read <= 1'b0;
    end else begin
      issue_ce <= rd_en ? '1 : write_select;
      issue_we <= write_take;
      issue_read <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      issue_addr <= rd_addr;
    end else if (write_take) begin
      issue_addr <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      issue_wdata <= wr_data;
    end
  end

  // Macros
  logic [WAYS-1:0] macro_ce;
  logic [63:0]     macro_rdata [WAYS];

  assign macro_ce = test_mode ? '0 : issue_ce;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    sram_128x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce[w]),
      .we    (issue_we),
      .addr  (issue_addr),
      .wdata (issue_wdata),
      .rdata (macro_rdata[w])
    );
  end

  // Broadcast register
  logic macro_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
      bc_valid <= 1'b0;
    end else begin
      macro_read <= issue_read;
      bc_valid <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_read) begin
      bc_data <= {macro_rdata[2], macro_rdata[1], macro_rdata[0]};
    end
  end

  // Broadcast latency: the broadcast register holds a read exactly 2 cycles after the issue register did
  broadcast_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bc_valid == ($past(issue_read, 2) && $past(rst_n, 2) && $past(rst_n, 1)));

  // Entries and words in range
  write_entry_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_take |-> wr_entry < ENTRIES);

  read_word_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rd_en |-> rd_addr < WORDS);

endmodule
