// Shared chip datapath: spreading by groups of four slots, scrambled accumulation, rounding and output.
module hstx_cmb_sum
  import hstx_pkg::*;
(
  input  logic                          clk,
  input  logic                          unit_clk,       // the combiner's first-level clock
  input  logic                          rst_n,
  input  logic                          scan_en,

  // group to pick in the next cycle, spread in the one after
  input  logic                          next_valid,
  input  logic                          next_first,     // first on group of the chip
  input  logic [1:0]                    next_carrier,
  input  logic [1:0]                    next_group,
  input  logic [3:0]                    next_chip,      // chip mod 16

  input  logic [CARRIERS*SLOTS*8-1:0]   symbols,
  input  logic [CARRIERS*SLOTS*12-1:0]  gains,

  // scrambling chip of the carrier being accumulated, 1 for -1
  input  logic                          z_i,
  input  logic                          z_q,

  // sample of the carrier whose sum is complete
  input  logic                          out_now,
  input  logic                          out_on,
  input  logic [1:0]                    out_carrier,

  output logic                          smp_valid,
  output logic [1:0]                    smp_carrier,
  output logic [15:0]                   smp_i,
  output logic [15:0]                   smp_q,

  output logic                          clock_request   // OR of the enables of every gate below
);

  // SELECT
  // one-hot by carrier and group, with the group's OVSF signs; held while idle
  // so that nothing behind it moves
  logic          select_gclk;
  logic [15:0]   select;
  logic [3:0]    ovsf_minus;
  logic [15:0]   next_select;
  logic [3:0]    next_minus;
  logic          pick_valid;
  logic          pick_first;

  assign next_select = 16'd1 << {next_carrier, next_group};

  // chip j of SF16 code q is -1 when bit-reversed q and j share an odd number of ones
  for (genvar j = 0; j < 4; j++) begin : g_code
    logic [3:0] code;

    assign code          = {next_group, 2'(j)} + 4'd1;
    assign next_minus[j] = ^({code[0], code[1], code[2], code[3]} & next_chip);
  end

  hstx_cg u_cg_select (
    .clk         (unit_clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gclk        (select_gclk)
  );

  always_ff @(posedge select_gclk or negedge rst_n) begin
    if (!rst_n) begin
      select     <= '0;
      ovsf_minus <= '0;
    end else begin
      select     <= next_select;
      ovsf_minus <= next_minus;
    end
  end

  // PICK
  // A level is odd or zero, so a sign change inverts bits 3:1 of an odd level
  // and leaves zero alone. The signed level is then recoded into two radix-4
  // digits, level = d0 + 4 d1, each kept as negative, one and two, so that a
  // zero level gives zero digits.
  typedef struct packed {
    logic neg;
    logic one;
    logic two;
  } digit_t;

  function automatic digit_t [1:0] recode(input logic [3:0] level);
    digit_t [1:0] digit;
    digit[0].neg = level[1];
    digit[0].one = level[0];
    digit[0].two = level[1] & ~level[0];
    digit[1].neg = level[3] & ~(level[2] & level[1]);
    digit[1].one = level[2] ^ level[1];
    digit[1].two = (level[2] & level[1] & ~level[3]) | (~level[2] & ~level[1] & level[3]);
    return digit;
  endfunction

  digit_t [1:0] pick_i [4];
  digit_t [1:0] pick_q [4];
  logic [11:0]  pick_gain [4];

  for (genvar j = 0; j < 4; j++) begin : g_pick
    logic [7:0] symbol;
    logic       minus_i;
    logic       minus_q;

    always_comb begin
      symbol       = '0;
      pick_gain[j] = '0;
      for (int c = 0; c < CARRIERS; c++) begin
        for (int g = 0; g < 4; g++) begin
          if (4 * g + j < SLOTS) begin
            symbol       = symbol | (symbols[8*(SLOTS*c + 4*g + j) +: 8] & {8{select[4*c + g]}});
            pick_gain[j] = pick_gain[j] | (gains[12*(SLOTS*c + 4*g + j) +: 12] & {12{select[4*c + g]}});
          end
        end
      end
    end

    assign minus_i   = ovsf_minus[j] & symbol[0];
    assign minus_q   = ovsf_minus[j] & symbol[4];
    assign pick_i[j] = recode({symbol[3:1] ^ {3{minus_i}}, symbol[0]});
    assign pick_q[j] = recode({symbol[7:5] ^ {3{minus_q}}, symbol[4]});
  end

  logic         operand_gclk;
  digit_t [1:0] digit_i [4];
  digit_t [1:0] digit_q [4];
  logic [11:0]  gain [4];
  logic         spread_valid;
  logic         spread_first;

  hstx_cg u_cg_operand (
    .clk         (unit_clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gclk        (operand_gclk)
  );

  always_ff @(posedge operand_gclk or negedge rst_n) begin
    if (!rst_n) begin
      digit_i <= '{default: '0};
      digit_q <= '{default: '0};
      gain    <= '{default: '0};
    end else begin
      digit_i <= pick_i;
      digit_q <= pick_q;
      gain    <= pick_gain;
    end
  end

  // VALID AND FIRST FLAGS
  // The flags are clocked only when one of them changes.
  logic pipe_gclk;
  logic pipe_enable;
  logic add_valid;
  logic add_first;

  assign pipe_enable = (next_valid ^ pick_valid) | (next_first ^ pick_first)
                     | (pick_valid ^ spread_valid) | (pick_first ^ spread_first)
                     | (spread_valid ^ add_valid) | (spread_first ^ add_first);

  hstx_cg u_cg_pipe (
    .clk         (unit_clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_gclk)
  );

  always_ff @(posedge pipe_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid   <= 1'b0;
      pick_first   <= 1'b0;
      spread_valid <= 1'b0;
      spread_first <= 1'b0;
    end else begin
      pick_valid   <= next_valid;
      pick_first   <= next_first;
      spread_valid <= pick_valid;
      spread_first <= pick_first;
    end
  end

  // SPREAD
  // Each digit adds a multiple of the gain in two's complement, its carry-in
  // taken with the other corrections into the sum.
  function automatic logic [17:0] row(input digit_t digit, input logic [11:0] factor, input int shift);
    logic [17:0] multiple;
    multiple = ({6'd0, factor} & {18{digit.one}}) | ({5'd0, factor, 1'b0} & {18{digit.two}});
    return (multiple ^ {18{digit.neg}}) << shift;
  endfunction

  logic [17:0] rows_i [8];
  logic [17:0] rows_q [8];
  logic [17:0] carry_i;
  logic [17:0] carry_q;
  logic [17:0] group_i;
  logic [17:0] group_q;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign rows_i[2*j]     = row(digit_i[j][0], gain[j], 0);
    assign rows_i[2*j + 1] = row(digit_i[j][1], gain[j], 2);
    assign rows_q[2*j]     = row(digit_q[j][0], gain[j], 0);
    assign rows_q[2*j + 1] = row(digit_q[j][1], gain[j], 2);
  end

  always_comb begin
    carry_i = '0;
    carry_q = '0;
    for (int j = 0; j < 4; j++) begin
      carry_i = carry_i + 18'(digit_i[j][0].neg) + (18'(digit_i[j][1].neg) << 2);
      carry_q = carry_q + 18'(digit_q[j][0].neg) + (18'(digit_q[j][1].neg) << 2);
    end
  end

  assign group_i = rows_i[0] + rows_i[1] + rows_i[2] + rows_i[3] + rows_i[4] + rows_i[5] + rows_i[6] + rows_i[7] + carry_i;
  assign group_q = rows_q[0] + rows_q[1] + rows_q[2] + rows_q[3] + rows_q[4] + rows_q[5] + rows_q[6] + rows_q[7] + carry_q;

  logic               group_gclk;
  logic signed [17:0] part_i;
  logic signed [17:0] part_q;

  hstx_cg u_cg_group (
    .clk         (unit_clk),
    .enable      (spread_valid),
    .test_enable (scan_en),
    .gclk        (group_gclk)
  );

  always_ff @(posedge group_gclk or negedge rst_n) begin
    if (!rst_n) begin
      part_i <= '0;
      part_q <= '0;
    end else begin
      part_i <= group_i;
      part_q <= group_q;
    end
  end

  always_ff @(posedge pipe_gclk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_first <= 1'b0;
    end else begin
      add_valid <= spread_valid;
      add_first <= spread_first;
    end
  end

  // SCRAMBLE AND ACCUMULATE
  // (a + jb)(Zi + jZq) = (Zi a - Zq b) + j(Zq a + Zi b), each sign applied as
  // an inversion with its carry-in.
  logic               sum_gclk;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [20:0] base_i;
  logic signed [20:0] base_q;
  logic signed [20:0] part_i_wide;
  logic signed [20:0] part_q_wide;
  logic               minus_ii;
  logic               minus_qi;
  logic               minus_iq;
  logic               minus_qq;

  assign base_i      = add_first ? 21'sd0 : sum_i;
  assign base_q      = add_first ? 21'sd0 : sum_q;
  assign part_i_wide = 21'(part_i);
  assign part_q_wide = 21'(part_q);

  assign minus_ii = z_i;        // a into I
  assign minus_qi = ~z_q;       // b into I
  assign minus_iq = z_q;        // a into Q
  assign minus_qq = z_i;        // b into Q

  hstx_cg u_cg_sum (
    .clk         (unit_clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gclk        (sum_gclk)
  );

  always_ff @(posedge sum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= base_i + (part_i_wide ^ {21{minus_ii}}) + (part_q_wide ^ {21{minus_qi}}) + 21'(minus_ii) + 21'(minus_qi);
      sum_q <= base_q + (part_i_wide ^ {21{minus_iq}}) + (part_q_wide ^ {21{minus_qq}}) + 21'(minus_iq) + 21'(minus_qq);
    end
  end

  // ROUND AND SATURATE
  logic [15:0] round_i;
  logic [15:0] round_q;

  hstx_cmb_round u_round_i (
    .value   (sum_i),
    .rounded (round_i)
  );

  hstx_cmb_round u_round_q (
    .value   (sum_q),
    .rounded (round_q)
  );

  // OUTPUT
  // The sample of a carrier that is off is zero, so the sample registers are
  // clocked only for a carrier on air or to clear the sample before.
  logic out_gclk;
  logic out_enable;

  assign out_enable = out_now & (out_on | (|smp_i) | (|smp_q));

  hstx_cg u_cg_out (
    .clk         (unit_clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  always_ff @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      smp_i <= '0;
      smp_q <= '0;
    end else begin
      smp_i <= out_on ? round_i : 16'd0;
      smp_q <= out_on ? round_q : 16'd0;
    end
  end

  // Valid and carrier step every seven cycles even at idle, so their gate sits on the
  // root clock, outside the unit gate, and opens on the two cycles of each seven in
  // which they can change.
  logic strobe_gclk;

  hstx_cg u_cg_strobe (
    .clk         (clk),
    .enable      (out_now | smp_valid),
    .test_enable (scan_en),
    .gclk        (strobe_gclk)
  );

  always_ff @(posedge strobe_gclk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid   <= 1'b0;
      smp_carrier <= '0;
    end else begin
      smp_valid <= out_now;
      if (out_now)
        smp_carrier <= out_carrier;
    end
  end

  // CLOCK REQUEST
  assign clock_request = next_valid | pick_valid | pipe_enable | spread_valid | add_valid | out_enable;

endmodule
