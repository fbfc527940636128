// Capacity store: one 256x32 macro behind a request register, read data registered 2 cycles after the request
// register is loaded.

module cap_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic        rd_valid,
  output logic [31:0] rd_data
);

  localparam logic [7:0] WORDS = 8'd248;

  // Request register, driving the macro pins
  logic        request_valid;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req;
    end
  end

  always_ff @(posedge clk) begin
    if (req) begin
      request_we <= we;
      request_addr <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (req && we) begin
      request_wdata <= wdata;
    end
  end

  // Macro
  logic        macro_ce;
  logic [31:0] macro_rdata;

  assign macro_ce = request_valid && !test_mode;

  sram_256x32 u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (request_we),
    .addr  (request_addr),
    .wdata (request_wdata),
    .rdata (macro_rdata)
  );

  // Read register
  logic macro_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      macro_read <= request_valid && !request_we;
      rd_valid <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_read) begin
      rd_data <= macro_rdata;
    end
  end

  // Read latency: read data is registered exactly 2 cycles after the request register held the read
  read_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rd_valid == ($past(request_valid && !request_we, 2) && $past(rst_n, 2) && $past(rst_n, 1)));

  // Only the 248 words of the capacity table are addressed
  address_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    req |-> addr < WORDS);

endmodule
