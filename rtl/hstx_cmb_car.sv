// Active registers of one carrier: on-air mask, gains, symbols and x scrambling generator.
module hstx_cmb_car
  import hstx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // TTI boundary
  input  logic                 boundary,
  input  logic [SLOTS-1:0]     new_mask,
  input  logic [SLOTS*12-1:0]  new_gain,

  // symbol loads from the window
  input  logic                 load,
  input  logic [1:0]           load_group,
  input  logic [31:0]          load_word,     // zero in boundary cycles

  // scrambling
  input  logic                 tick,
  input  logic                 tti_first,
  input  logic                 frame_first,
  input  logic [17:0]          jump_x,
  input  logic [17:0]          frame_x,

  output logic [SLOTS-1:0]     mask,
  output logic [SLOTS*8-1:0]   symbols,
  output logic [SLOTS*12-1:0]  gains,
  output logic [17:0]          x,
  output logic                 on,

  output logic                 clock_request  // OR of the enables of every gate below
);

  // ON-AIR MASK
  logic mask_gclk;

  hstx_cg u_cg_mask (
    .clk         (clk),
    .enable      (boundary),
    .test_enable (scan_en),
    .gclk        (mask_gclk)
  );

  always_ff @(posedge mask_gclk or negedge rst_n) begin
    if (!rst_n) mask <= '0;
    else        mask <= new_mask;
  end

  assign on = |mask;

  // CODE SLOTS
  // An off slot never loads a symbol, and a slot that goes off is cleared at the
  // boundary, so its level stays zero whatever the window holds.
  logic [SLOTS-1:0] load_enable;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic        symbol_en;
    logic        symbol_gclk;
    logic        gain_gclk;
    logic [7:0]  symbol;
    logic [11:0] gain;

    assign load_enable[k] = load & (load_group == 2'(k / 4)) & mask[k];
    assign symbol_en      = load_enable[k] | (boundary & mask[k] & ~new_mask[k]);

    hstx_cg u_cg_symbol (
      .clk         (clk),
      .enable      (symbol_en),
      .test_enable (scan_en),
      .gclk        (symbol_gclk)
    );

    always_ff @(posedge symbol_gclk or negedge rst_n) begin
      if (!rst_n) symbol <= '0;
      else        symbol <= load_word[8*(k%4) +: 8];
    end

    hstx_cg u_cg_gain (
      .clk         (clk),
      .enable      (boundary & new_mask[k]),
      .test_enable (scan_en),
      .gclk        (gain_gclk)
    );

    always_ff @(posedge gain_gclk or negedge rst_n) begin
      if (!rst_n) gain <= '0;
      else        gain <= new_gain[12*k +: 12];
    end

    assign symbols[8*k +: 8] = symbol;
    assign gains[12*k +: 12] = gain;

    off_slot_is_zero : assert property (@(posedge clk) disable iff (!rst_n) mask[k] || symbol == 8'd0);
  end

  // X GENERATOR
  // x holds x(i + n) to x(i + n + 17) at chip i, x(i + n) in bit 0
  logic        x_gclk;
  logic        x_enable;
  logic [17:0] x_step;

  assign x_step   = {x[0] ^ x[7], x[17:1]};
  assign x_enable = tick & on;

  hstx_cg u_cg_x (
    .clk         (clk),
    .enable      (x_enable),
    .test_enable (scan_en),
    .gclk        (x_gclk)
  );

  always_ff @(posedge x_gclk or negedge rst_n) begin
    if (!rst_n)           x <= '0;
    else if (tti_first)   x <= jump_x;
    else if (frame_first) x <= frame_x;
    else                  x <= x_step;
  end

  // CLOCK REQUEST
  // This is the OR of every gate's enable, with the boundary terms of the slot
  // gates absorbed into boundary itself. Written out, they would put the
  // new_mask decode in front of the first-level gate, whose latch is clocked
  // early in the tree.
  assign clock_request = boundary | (|load_enable) | x_enable;

endmodule
