// Selection window: sub-window phases, threshold compares, compress or repeat of the window's bits.
module hstx_sel_window #(
  parameter int W     = 32,                    // coded bits examined a cycle
  parameter int SUB   = 8,
  parameter int NSUB  = 4,
  parameter int QW    = 6,
  parameter int JLAST = 32                     // valid bits of the last punctured window of a word
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       advance,
  input  logic                       flush,

  // window from the word register
  input  logic                       in_valid,
  input  logic [1:0]                 in_stream,
  input  logic                       in_rep,
  input  logic [W-1:0]               in_bits,
  input  logic [16:0]                in_phase,
  input  logic signed [7:0]          in_pos,
  input  logic [QW-1:0]              in_wraps,     // wraps of the whole window
  input  logic                       in_part,      // last window of a word, cut at the word end
  input  logic                       in_redo,      // repeated window again on the next word
  input  logic                       in_wend,      // repeated window that runs past the word

  // tables of the three streams
  input  logic [2:0][16:0]           modulus,
  input  logic [2:0][SUB*17-1:0]     thr,
  input  logic [2:0][SUB-1:0]        dq,
  input  logic [2:0][NSUB*17-1:0]    roff,
  input  logic [2:0][NSUB*QW-1:0]    qoff,

  // selected bits, LSB first
  output logic                       out_valid,
  output logic [1:0]                 out_stream,
  output logic [W-1:0]               out_bits,
  output logic [QW-1:0]              out_count,
  output logic                       busy,
  output logic                       clock_request
);

  localparam int DW = $clog2(SUB + 1);
  localparam int LS = $clog2(SUB);
  localparam int MS = JLAST / SUB;
  localparam int IS = JLAST % SUB;

  // STAGE 2: SUB-WINDOW PHASES
  logic                     s2_valid;
  logic [1:0]               s2_stream;
  logic                     s2_rep;
  logic [W-1:0]             s2_bits;
  logic [16:0]              s2_phase;
  logic signed [7:0]        s2_pos;
  logic [QW-1:0]            s2_wraps;
  logic                     s2_part;
  logic                     s2_redo;
  logic                     s2_wend;
  logic                     s2_clk;
  logic                     s2_en;

  assign s2_en = advance & in_valid;

  hstx_cg u_cg_s2 (
    .clk         (clk),
    .enable      (s2_en),
    .test_enable (scan_en),
    .gclk        (s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_stream <= '0;
      s2_rep    <= 1'b0;
      s2_bits   <= '0;
      s2_phase  <= '0;
      s2_pos    <= '0;
      s2_wraps  <= '0;
      s2_part   <= 1'b0;
      s2_redo   <= 1'b0;
      s2_wend   <= 1'b0;
    end else begin
      s2_stream <= in_stream;
      s2_rep    <= in_rep;
      s2_bits   <= in_bits;
      s2_phase  <= in_phase;
      s2_pos    <= in_pos;
      s2_wraps  <= in_wraps;
      s2_part   <= in_part;
      s2_redo   <= in_redo;
      s2_wend   <= in_wend;
    end
  end

  logic [16:0]         s2_mod;
  logic [NSUB-1:0][16:0] s2_sub_phase;
  logic [NSUB-1:0][QW-1:0] s2_base;

  assign s2_mod = modulus[s2_stream];

  // phase of sub-window m, phase + (SUB m Delta mod M) wrapped once
  always_comb begin
    s2_sub_phase[0] = s2_phase;
    s2_base[0]      = '0;
    for (int m = 1; m < NSUB; m++) begin
      logic [16:0] off;
      logic [17:0] diff;
      off  = roff[s2_stream][(m-1)*17 +: 17];
      diff = {1'b0, s2_phase} - {1'b0, off};
      if (diff[17]) begin
        s2_sub_phase[m] = 17'(diff) + s2_mod;
        s2_base[m]      = qoff[s2_stream][(m-1)*QW +: QW];
      end else begin
        s2_sub_phase[m] = 17'(diff);
        s2_base[m]      = qoff[s2_stream][(m-1)*QW +: QW] + QW'(1);
      end
    end
  end

  // STAGE 3: THRESHOLDS
  logic                     s3_valid;
  logic [1:0]               s3_stream;
  logic                     s3_rep;
  logic [W-1:0]             s3_bits;
  logic signed [7:0]        s3_pos;
  logic [QW-1:0]            s3_wraps;
  logic                     s3_part;
  logic                     s3_redo;
  logic                     s3_wend;
  logic [NSUB-1:0][16:0]    s3_sub_phase;
  logic [NSUB-1:0][QW-1:0]  s3_base;
  logic                     s3_clk;
  logic                     s3_en;

  assign s3_en = advance & s2_valid;

  hstx_cg u_cg_s3 (
    .clk         (clk),
    .enable      (s3_en),
    .test_enable (scan_en),
    .gclk        (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_stream    <= '0;
      s3_rep       <= 1'b0;
      s3_bits      <= '0;
      s3_pos       <= '0;
      s3_wraps     <= '0;
      s3_part      <= 1'b0;
      s3_redo      <= 1'b0;
      s3_wend      <= 1'b0;
      s3_sub_phase <= '0;
      s3_base      <= '0;
    end else begin
      s3_stream    <= s2_stream;
      s3_rep       <= s2_rep;
      s3_bits      <= s2_bits;
      s3_pos       <= s2_pos;
      s3_wraps     <= s2_wraps;
      s3_part      <= s2_part;
      s3_redo      <= s2_redo;
      s3_wend      <= s2_wend;
      s3_sub_phase <= s2_sub_phase;
      s3_base      <= s2_base;
    end
  end

  logic [SUB-1:0]        s3_dq;
  logic [SUB:0][DW-1:0]  s3_q;
  logic [NSUB-1:0][SUB:0] s3_wrap;
  logic [NSUB-1:0][SUB:0][DW-1:0] s3_disp;

  assign s3_dq = dq[s3_stream];

  // wraps before bit i of a sub-window at phase 0
  always_comb begin
    logic [DW-1:0] sum;
    sum = '0;
    for (int i = 0; i <= SUB; i++) begin
      s3_q[i] = sum;
      if (i < SUB) begin
        sum = sum + DW'(s3_dq[i]);
      end
    end
  end

  // wraps before bit i: floor((phase + i Delta) / M) = q_i + (phase >= T_i)
  always_comb begin
    for (int m = 0; m < NSUB; m++) begin
      s3_wrap[m][0] = 1'b0;
      for (int i = 1; i <= SUB; i++) begin
        s3_wrap[m][i] = s3_sub_phase[m] >= thr[s3_stream][(i-1)*17 +: 17];
      end
      for (int i = 0; i <= SUB; i++) begin
        s3_disp[m][i] = s3_q[i] + DW'(s3_wrap[m][i]);
      end
    end
  end

  // PUNCTURING: keep flags and compress within each sub-window
  logic [NSUB-1:0][SUB-1:0] s3_piece_p;
  logic [NSUB-1:0][QW-1:0]  s3_place;
  logic [QW-1:0]            s3_kept;

  for (genvar m = 0; m < NSUB; m++) begin : g_compress
    logic [SUB-1:0]         keep;
    logic [SUB-1:0]         data  [LS+1];
    logic [SUB-1:0]         valid [LS+1];
    logic [SUB-1:0][LS-1:0] disp  [LS+1];

    always_comb begin
      for (int i = 0; i < SUB; i++) begin
        keep[i] = ~(s3_dq[i] ^ s3_wrap[m][i] ^ s3_wrap[m][i+1]);
        if (s3_part && (m * SUB + i >= JLAST)) begin
          keep[i] = 1'b0;
        end
      end
    end

    // each kept bit moves down by the punctured bits before it, one binary step a stage
    always_comb begin
      data[0]  = s3_bits[m*SUB +: SUB] & keep;
      valid[0] = keep;
      for (int i = 0; i < SUB; i++) begin
        disp[0][i] = s3_disp[m][i][LS-1:0];
      end
      for (int t = 0; t < LS; t++) begin
        for (int i = 0; i < SUB; i++) begin
          logic move;
          logic stay;
          move = (i + (1 << t) < SUB) ? valid[t][(i + (1 << t)) % SUB] & disp[t][(i + (1 << t)) % SUB][t] : 1'b0;
          stay = valid[t][i] & ~disp[t][i][t];
          data[t+1][i]  = move ? data[t][(i + (1 << t)) % SUB] : (stay & data[t][i]);
          valid[t+1][i] = move | stay;
          disp[t+1][i]  = move ? disp[t][(i + (1 << t)) % SUB] : disp[t][i];
        end
      end
    end

    assign s3_piece_p[m] = data[LS];
    assign s3_place[m]   = QW'(m * SUB) - s3_base[m];
  end

  // kept bits of the window
  always_comb begin
    if (s3_part) begin
      if (IS == 0) begin
        s3_kept = QW'(JLAST) - s3_base[MS % NSUB];
      end else begin
        s3_kept = QW'(JLAST) - s3_base[MS % NSUB] - QW'(s3_disp[MS % NSUB][IS]);
      end
    end else begin
      s3_kept = QW'(W) - s3_wraps;
    end
  end

  // REPETITION: output k = SUB m + i takes window bit base_m + disp_i
  logic [W-1:0]      s3_out_r;
  logic [W-1:0]      s3_in_word;
  logic signed [7:0] s3_limit;

  // sources up to 63 - pos lie in the word
  assign s3_limit = 8'sd63 - s3_pos;

  for (genvar m = 0; m < NSUB; m++) begin : g_repeat
    logic [SUB-1:0]    piece;
    logic signed [7:0] room;
    logic [SUB-1:0]    out;
    logic [SUB-1:0]    in_word;

    assign piece = SUB'(s3_bits >> s3_base[m]);
    assign room  = s3_limit - 8'(s3_base[m]);

    always_comb begin
      for (int i = 0; i < SUB; i++) begin
        out[i]    = piece[s3_disp[m][i][LS-1:0]];
        in_word[i] = ~s3_wend | (~room[7] & (8'(s3_disp[m][i]) <= room));
      end
    end

    assign s3_out_r[m*SUB +: SUB]  = out;
    assign s3_in_word[m*SUB +: SUB] = in_word;
  end

  // STAGE 4: PLACEMENT
  logic                     s4_valid;
  logic [1:0]               s4_stream;
  logic                     s4_rep;
  logic [W-1:0]             s4_bits;
  logic [W-1:0]             s4_in_word;
  logic                     s4_redo;
  logic                     s4_wend;
  logic [NSUB-1:0][QW-1:0]  s4_place;
  logic [QW-1:0]            s4_kept;
  logic                     s4_clk;
  logic                     s4_en;

  assign s4_en = advance & s3_valid;

  hstx_cg u_cg_s4 (
    .clk         (clk),
    .enable      (s4_en),
    .test_enable (scan_en),
    .gclk        (s4_clk)
  );

  always_ff @(posedge s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_stream <= '0;
      s4_rep    <= 1'b0;
      s4_bits   <= '0;
      s4_in_word <= '0;
      s4_redo   <= 1'b0;
      s4_wend   <= 1'b0;
      s4_place  <= '0;
      s4_kept   <= '0;
    end else begin
      s4_stream <= s3_stream;
      s4_rep    <= s3_rep;
      s4_bits   <= s3_rep ? s3_out_r : s3_piece_p;
      s4_in_word <= s3_in_word;
      s4_redo   <= s3_rep & s3_redo;
      s4_wend   <= s3_wend;
      s4_place  <= s3_place;
      s4_kept   <= s3_kept;
    end
  end

  // punctured: pieces side by side, each after the kept bits of the sub-windows below it
  logic [W-1:0]  s4_joined;
  logic [QW-1:0] s4_first;
  logic [QW-1:0] s4_end;

  always_comb begin
    s4_joined = '0;
    for (int m = 0; m < NSUB; m++) begin
      s4_joined = s4_joined | (W'(s4_bits[m*SUB +: SUB]) << s4_place[m]);
    end
  end

  // repeated: the outputs in_word the word run from 0 to s4_end; a window done
  // again on the next word skips those that its first pass gave
  logic [2:0][QW-1:0] skip;
  logic [2:0]         skip_request;

  always_comb begin
    s4_end = s4_in_word[W-1] ? QW'(W) : '0;
    for (int k = 0; k < W; k++) begin
      if (s4_in_word[k] & ((k == W - 1) ? 1'b0 : ~s4_in_word[(k + 1) % W])) begin
        s4_end = s4_end | QW'(k + 1);
      end
    end
  end

  assign s4_first = s4_redo ? skip[s4_stream] : '0;

  for (genvar x = 0; x < 3; x++) begin : g_skip
    logic skip_en;
    logic skip_clk;
    logic [QW-1:0] skip_q;

    assign skip_en = advance & s4_valid & s4_wend & (s4_stream == 2'(x));
    assign skip_request[x] = skip_en;

    hstx_cg u_cg_skip (
      .clk         (clk),
      .enable      (skip_en),
      .test_enable (scan_en),
      .gclk        (skip_clk)
    );

    always_ff @(posedge skip_clk or negedge rst_n) begin
      if (!rst_n) skip_q <= '0;
      else        skip_q <= s4_end;
    end

    assign skip[x] = skip_q;
  end

  always_comb begin
    if (s4_rep) begin
      out_bits  = s4_bits >> s4_first;
      out_count = s4_end - s4_first;
    end else begin
      out_bits  = s4_joined;
      out_count = s4_kept;
    end
  end

  assign out_stream = s4_stream;
  assign out_valid  = s4_valid;

  // VALID BITS
  logic [2:0] valid_next;
  logic       valid_en;
  logic       valid_clk;

  always_comb begin
    if (flush) begin
      valid_next = '0;
    end else if (advance) begin
      valid_next = {s3_valid, s2_valid, in_valid};
    end else begin
      valid_next = {s4_valid, s3_valid, s2_valid};
    end
  end

  assign valid_en = valid_next != {s4_valid, s3_valid, s2_valid};

  hstx_cg u_cg_valid (
    .clk         (clk),
    .enable      (valid_en),
    .test_enable (scan_en),
    .gclk        (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= valid_next[0];
      s3_valid <= valid_next[1];
      s4_valid <= valid_next[2];
    end
  end

  assign busy = s2_valid | s3_valid | s4_valid;

  assign clock_request = |{s2_en, s3_en, s4_en, skip_request, valid_en};

endmodule
