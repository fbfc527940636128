// Channel store: eight banks of two 128x64 macros, one macro for each 64-bit half of a beat.
// A read goes from the issue register into the address registers of its bank beside the macros, is sampled by the
// macros at the next edge, and passes an AND-OR bank mux, steered by a registered one-hot select, into the read
// register, 3 cycles in all. A write goes straight into the address registers of its bank and reaches the macros one
// edge later, so a read issued in cycle t and a write presented in cycle t+1 meet at one macro edge and must not
// name the same bank.

module chan_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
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

  localparam int BANKS = 8;
  localparam int MACROS = 2 * BANKS;
  localparam int CHANNELS = 2;
  localparam int CHANNEL_BANKS = BANKS / CHANNELS;
  localparam logic [6:0] LAST_WORD = 7'd127;

  // Issue register
  logic       issue_valid;
  logic [2:0] issue_bank;
  logic [6:0] issue_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      issue_bank <= rd_bank;
      issue_addr <= rd_addr;
    end
  end

  // Bank decode
  logic [BANKS-1:0] read_select;
  logic [BANKS-1:0] write_select;
  logic [BANKS-1:0] release_select;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_select[b] = issue_valid && issue_bank == 3'(b);
      write_select[b] = wr_en && wr_bank == 3'(b);
      release_select[b] = rel_en && rel_bank == 3'(b);
    end
  end

  // Address and control registers per bank
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [6:0]       bank_addr [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read_select | write_select;
      bank_we <= write_select;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (write_select[b]) begin
        bank_addr[b] <= wr_addr;
      end else if (read_select[b]) begin
        bank_addr[b] <= issue_addr;
      end
    end
  end

  // Write data, shared by the four banks of a logic channel since only one bank is written in a cycle
  logic [127:0] channel_wdata [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    always_ff @(posedge clk) begin
      if (wr_en && wr_bank[2] == 1'(c)) begin
        channel_wdata[c] <= wr_data;
      end
    end
  end

  // Macros: 2b holds the low half of bank b, 2b+1 the high half
  logic [BANKS-1:0] macro_ce;
  logic [63:0]      macro_rdata [MACROS];

  assign macro_ce = test_mode ? '0 : bank_ce;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_128x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m / 2]),
      .we    (bank_we[m / 2]),
      .addr  (bank_addr[m / 2]),
      .wdata (channel_wdata[m / (2 * CHANNEL_BANKS)][64 * (m % 2) +: 64]),
      .rdata (macro_rdata[m])
    );
  end

  // Read select and valid pipeline
  logic [BANKS-1:0] address_select;
  logic [BANKS-1:0] macro_select;
  logic             address_valid;
  logic             macro_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_select <= '0;
      macro_select <= '0;
      address_valid <= 1'b0;
      macro_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      address_select <= read_select;
      macro_select <= address_select;
      address_valid <= issue_valid;
      macro_valid <= address_valid;
      rd_valid <= macro_valid;
    end
  end

  // Bank mux, 4:1 in each logic channel
  logic [127:0] bank_rdata [BANKS];
  logic [127:0] channel_rdata [CHANNELS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_rdata
    assign bank_rdata[b] = {macro_rdata[2 * b + 1], macro_rdata[2 * b]};
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_rdata[c] = '0;
      for (int b = CHANNEL_BANKS * c; b < CHANNEL_BANKS * (c + 1); b++) begin
        channel_rdata[c] = channel_rdata[c] | ({128{macro_select[b]}} & bank_rdata[b]);
      end
    end
  end

  // Bank mux, 2:1 at the read register
  always_ff @(posedge clk) begin
    rd_data <= channel_rdata[0] | channel_rdata[1];
  end

  // Unread flags, set by the last word of a bank and cleared by its release
  logic [BANKS-1:0] unread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread <= '0;
    end else begin
      unread <= (unread & ~release_select) | (write_select & {BANKS{wr_addr == LAST_WORD}});
    end
  end

  // Read latency: the read register holds a read exactly 3 cycles after the issue register did
  read_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rd_valid == ($past(issue_valid, 3) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1)));

  // Bank select of the macro cycle is the issued bank
  read_bank_select: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    macro_select == ($past(read_select, 2) & {BANKS{$past(rst_n, 2) && $past(rst_n, 1)}}));

  // A write never lands in a bank that holds unread data
  write_over_unread: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    wr_en |-> !unread[wr_bank]);

  // A read and a write never meet on one bank at a macro edge
  read_write_same_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (read_select & write_select) == '0);

endmodule
