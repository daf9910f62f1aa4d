// Wrapper of one 1024x64 single-port SRAM with a gated clock and registered read data.
module hstx_sram_1024x64 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              scan_en,
  input  logic              en,          // access this cycle
  input  logic              we,          // write, else read
  input  logic [10-1:0]  addr,
  input  logic [64-1:0]  din,
  output logic [64-1:0]  dout,        // read data, two cycles after the request
  output logic              clock_request // OR of the enables of the three gates
);

  logic              macro_clk;
  logic              data_clk;
  logic              read_q;
  logic [64-1:0]  macro_dout;
  logic [64-1:0]  dout_q;

  // MACRO
  hstx_cg u_cg_macro (
    .clk         (clk),
    .enable      (en),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_ram (
    .A_CLK       (macro_clk),
    .A_MEN       (en & ~scan_mode),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // READ REGISTER AT THE PIN EDGE
  logic read_next;
  logic read_clk;

  always_comb read_next = en & ~we;

  hstx_cg u_cg_read (
    .clk         (clk),
    .enable      (read_next ^ read_q),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) read_q <= 1'b0;
    else        read_q <= read_next;
  end

  hstx_cg u_cg_data (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // no logic between the macro and these flops, because the read leaves under 1.3 ns
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) dout_q <= '0;
    else        dout_q <= macro_dout;
  end

  assign dout = dout_q;

  // CLOCK REQUEST
  // The gate above the wrapper opens on this, so it must hold every enable below.
  assign clock_request = en | (read_next ^ read_q) | read_q;

endmodule
