// Next descriptor table, written by the parser and cleared after each TTI start.
module hstx_in_table
  import hstx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2:0]               seq_subframe,
  input  logic                     seq_clear,

  // writes, all taking their data from the parser's head word
  input  logic [60:0]              word,
  input  logic [CARRIERS-1:0]      code_load,
  input  logic [3*CARRIERS-1:0]    gain_load,     // word i of carrier c at 3c + i
  input  logic [BLOCKS-1:0]        user_load,
  input  logic                     commit_load,

  output logic                     commit,
  output logic [2:0]               nt_subframe,
  output logic                     nt_committed,
  output logic [CARRIERS-1:0]      nt_car_valid,
  output logic [CARRIERS*13-1:0]   nt_scr_code,
  output logic [CODES*12-1:0]      nt_gain,
  output logic [BLOCKS-1:0]        nt_user_valid,
  output user_desc_t [BLOCKS-1:0]  nt_user,
  output logic                     clock_request
);

  localparam int GAIN_WORDS = SLOTS / 5;

  // TTI OF THE TABLE
  // The timing is set only after rst_n, with subframe 4 on air, so the reset value 0 is the TTI
  // that the first table is for.
  logic [2:0] next_tti;

  assign next_tti = (seq_subframe == 3'd4) ? 3'd0 : seq_subframe + 3'd1;

  logic subframe_en;
  logic subframe_gclk;

  assign subframe_en = seq_clear;

  hstx_cg u_cg_subframe (
    .clk         (clk),
    .enable      (subframe_en),
    .test_enable (scan_en),
    .gclk        (subframe_gclk)
  );

  always_ff @(posedge subframe_gclk or negedge rst_n) begin
    if (!rst_n)         nt_subframe <= 3'd0;
    else if (seq_clear) nt_subframe <= next_tti;
  end

  // VALID BITS AND COMMIT
  logic [CARRIERS-1:0] car_set;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_car_set
    assign car_set[c] = gain_load[GAIN_WORDS*c + GAIN_WORDS - 1];
  end

  logic [CARRIERS-1:0] car_valid_next;
  logic [BLOCKS-1:0]   user_valid_next;
  logic                committed_next;
  logic                commit_next;
  logic                valid_en;
  logic                valid_gclk;

  always_comb begin
    car_valid_next  = (nt_car_valid & ~{CARRIERS{seq_clear}}) | car_set;
    user_valid_next = (nt_user_valid & ~{BLOCKS{seq_clear}}) | user_load;
    committed_next  = (nt_committed & ~seq_clear) | commit_load;
    commit_next     = commit_load;
  end

  assign valid_en = {car_valid_next, user_valid_next, committed_next, commit_next}
                 != {nt_car_valid, nt_user_valid, nt_committed, commit};

  hstx_cg u_cg_valid (
    .clk         (clk),
    .enable      (valid_en),
    .test_enable (scan_en),
    .gclk        (valid_gclk)
  );

  always_ff @(posedge valid_gclk or negedge rst_n) begin
    if (!rst_n) begin
      nt_car_valid  <= '0;
      nt_user_valid <= '0;
      nt_committed  <= 1'b0;
      commit        <= 1'b0;
    end else begin
      nt_car_valid  <= car_valid_next;
      nt_user_valid <= user_valid_next;
      nt_committed  <= committed_next;
      commit        <= commit_next;
    end
  end

  // SCRAMBLING CODES
  for (genvar c = 0; c < CARRIERS; c++) begin : g_code
    logic        code_gclk;
    logic [12:0] code_q;

    hstx_cg u_cg (
      .clk         (clk),
      .enable      (code_load[c]),
      .test_enable (scan_en),
      .gclk        (code_gclk)
    );

    always_ff @(posedge code_gclk or negedge rst_n) begin
      if (!rst_n) code_q <= '0;
      else        code_q <= word[12:0];
    end

    assign nt_scr_code[13*c +: 13] = code_q;
  end

  // GAINS
  // word i of carrier c holds slots 5i to 5i+4, so the banks concatenate to the slot order
  for (genvar g = 0; g < GAIN_WORDS * CARRIERS; g++) begin : g_gain
    logic        gain_gclk;
    logic [59:0] gain_q;

    hstx_cg u_cg (
      .clk         (clk),
      .enable      (gain_load[g]),
      .test_enable (scan_en),
      .gclk        (gain_gclk)
    );

    always_ff @(posedge gain_gclk or negedge rst_n) begin
      if (!rst_n) gain_q <= '0;
      else        gain_q <= word[59:0];
    end

    assign nt_gain[60*g +: 60] = gain_q;
  end

  // USER DESCRIPTORS
  for (genvar b = 0; b < BLOCKS; b++) begin : g_user
    logic       user_gclk;
    user_desc_t user_q;

    hstx_cg u_cg (
      .clk         (clk),
      .enable      (user_load[b]),
      .test_enable (scan_en),
      .gclk        (user_gclk)
    );

    always_ff @(posedge user_gclk or negedge rst_n) begin
      if (!rst_n) user_q <= '0;
      else        user_q <= word[60:0];
    end

    assign nt_user[b] = user_q;
  end

  assign clock_request = |{subframe_en, valid_en, code_load, gain_load, user_load};

endmodule
