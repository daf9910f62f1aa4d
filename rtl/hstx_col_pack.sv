// Lane assembly, row accumulator and the TTI-buffer words of each group of 30 columns.
module hstx_col_pack
  import hstx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     go,
  input  logic [LANES-1:0]         lane_sys,
  input  logic                     phase,       // the first parity lane takes parity 1
  input  logic [LANES-1:0]         sys_bits,
  input  logic [(LANES+1)/2-1:0]   p1_bits,
  input  logic [(LANES+1)/2-1:0]   p2_bits,
  input  logic                     mod64,       // of the group that ended
  input  logic [3:0]               end_lane,    // lane of its last bit
  output logic [59:0]              word [3],
  output logic                     clock_request
);

  // A group ends on a lane whose count is a multiple of the greatest common
  // divisor of LANES and the group size, so only those alignments get a path.
  localparam int STEP16 = ((LANES % 8 == 0) ? 8 : (LANES % 4 == 0) ? 4 : (LANES % 2 == 0) ? 2 : 1)
                        * ((LANES % 3 == 0) ? 3 : 1)
                        * ((LANES % 5 == 0) ? 5 : 1);
  localparam int STEP64 = ((LANES % 4 == 0) ? 4 : (LANES % 2 == 0) ? 2 : 1)
                        * ((LANES % 9 == 0) ? 9 : (LANES % 3 == 0) ? 3 : 1)
                        * ((LANES % 5 == 0) ? 5 : 1);
  localparam int DEPTH  = 180 + LANES - STEP64;

  // LANES
  logic [LANES-1:0] parity_bits;
  logic [LANES-1:0] lane;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      if (r[0] == phase) parity_bits[r] = p2_bits[r / 2];
      else parity_bits[r] = p1_bits[r / 2];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] rank;
      rank = '0;
      for (int m = 0; m < l; m++) begin
        rank = rank + 4'(lane_sys[m]);
      end
      if (lane_sys[l]) lane[l] = sys_bits[rank];
      else lane[l] = parity_bits[4'(l) - rank];
    end
  end

  // ROW ACCUMULATOR
  // Channel bits shift in from the top, so a finished group sits at an offset
  // set by the lane of its last bit.
  logic [DEPTH-1:0] rows_q;
  logic             rows_clk;

  assign clock_request = go;

  hstx_cg u_cg_rows (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_en),
    .gclk        (rows_clk)
  );

  always_ff @(posedge rows_clk or negedge rst_n) begin
    if (!rst_n) rows_q <= '0;
    else rows_q <= {lane, rows_q[DEPTH-1:LANES]};
  end

  // WORDS
  // Column j of the group gives bits 2 j and 2 j + 1 of word b from its rows
  // 2 b and 2 b + 1.
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      word[b] = '0;
    end
    for (int i = 0; i < LANES / STEP16; i++) begin
      logic pick;
      int   base;
      pick = ~mod64 & (end_lane == 4'((i + 1) * STEP16 - 1));
      base = DEPTH - LANES + (i + 1) * STEP16 - 120;
      for (int b = 0; b < 2; b++) begin
        for (int j = 0; j < 30; j++) begin
          word[b][2*j]   = word[b][2*j] | (pick & rows_q[base + 4*j + 2*b]);
          word[b][2*j+1] = word[b][2*j+1] | (pick & rows_q[base + 4*j + 2*b + 1]);
        end
      end
    end
    for (int i = 0; i < LANES / STEP64; i++) begin
      logic pick;
      int   base;
      pick = mod64 & (end_lane == 4'((i + 1) * STEP64 - 1));
      base = DEPTH - LANES + (i + 1) * STEP64 - 180;
      for (int b = 0; b < 3; b++) begin
        for (int j = 0; j < 30; j++) begin
          word[b][2*j]   = word[b][2*j] | (pick & rows_q[base + 6*j + 2*b]);
          word[b][2*j+1] = word[b][2*j+1] | (pick & rows_q[base + 6*j + 2*b + 1]);
        end
      end
    end
  end

endmodule
