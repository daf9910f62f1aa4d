// Rate-matching tables of the three streams, built for the next block and copied in at the switch.
module hstx_sel_table #(
  parameter int SUB    = 8,                    // bits of a sub-window
  parameter int NSUB   = 4,                    // sub-windows of a window
  parameter int QW     = 6,                    // width of the wrap counts
  parameter bit STEP64 = 1'b0                  // keep the step of a whole word
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2:0]               request,     // the set-up is ready and the stream not built
  input  logic                     copy,        // the next block's selection starts
  input  logic [2:0][15:0]         bits,        // X
  input  logic [2:0][15:0]         sel,         // Nt
  input  logic                     s,
  input  logic                     r,
  input  logic                     rep_blk,     // repetition case of the block
  output logic [2:0]               start,       // the engine takes the stream
  output logic                     busy,
  output logic [2:0]               rep,         // the stream is repeated
  output logic [2:0][16:0]         modulus,
  output logic [2:0][16:0]         phi_init,    // of the next block, taken at the switch
  output logic [2:0][15:0]         nt,          // of the next block, taken at the switch
  output logic [2:0][SUB*17-1:0]   thr,         // threshold of bit i + 1 of a sub-window
  output logic [2:0][SUB-1:0]      dq,          // wrap between bit i and i + 1
  output logic [2:0][NSUB*17-1:0]  roff,        // threshold of sub-window m + 1
  output logic [2:0][NSUB*QW-1:0]  qoff,        // wraps before sub-window m + 1
  output logic [2:0][16:0]         r64,         // threshold of the next word
  output logic                     clock_request
);

  // The phase runs in [0, M). Every table entry is held as a threshold
  // T = M - (k Delta mod M), so that a wrap is phase >= T and the wrapped
  // phase is phase - T. The steps are:
  //   0 e_plus, M, Delta, (s + 2r) e_plus
  //   1 X - floor((s + 2r) e_plus / 4)
  //   2 initial phase, T_0 = M
  //   3 .. SUB + 2 bit thresholds
  //   SUB + 3 sub-window step in remainder form
  //   SUB + 4 .. sub-window thresholds, then the word step
  localparam int NOFF  = STEP64 ? 64 / SUB : NSUB;
  localparam int LAST  = SUB + 3 + NOFF - 1;
  localparam int STEPW = $clog2(LAST + 1);

  logic [STEPW-1:0] step;
  logic [1:0]       cur;
  logic             cur_rep;
  logic [16:0]      cur_mod;
  logic [15:0]      x_bits;
  logic [15:0]      x_sel;
  logic [16:0]      delta;
  logic [18:0]      work;
  logic [16:0]      acc;
  logic [16:0]      rsub;
  logic [QW-1:0]    qacc;
  logic [QW-1:0]    qsub;

  // SET-UP ARITHMETIC
  logic [16:0] ep;
  logic [16:0] dn;
  logic [16:0] diff;
  logic        grow;
  logic [16:0] em;
  logic [1:0]  kmul;
  logic [18:0] kep;
  logic [18:0] tval;
  logic        tneg;
  logic [18:0] phi_sum;

  // stream to serve: the lowest free one while idle, else the one being built
  always_comb begin
    start = '0;
    if (!busy) begin
      if (request[0])      start[0] = 1'b1;
      else if (request[1]) start[1] = 1'b1;
      else if (request[2]) start[2] = 1'b1;
    end
  end

  assign x_bits = bits[cur];
  assign x_sel  = sel[cur];

  // parity 1 works with doubled e_plus and e_minus
  assign ep   = (cur == 2'd1) ? {x_bits, 1'b0} : 17'(x_bits);
  assign dn   = (cur == 2'd1) ? {x_sel, 1'b0} : 17'(x_sel);
  assign grow = x_sel > x_bits;
  assign diff = grow ? 17'(x_sel - x_bits) : 17'(x_bits - x_sel);
  assign em   = (cur == 2'd1) ? {diff[15:0], 1'b0} : diff;
  assign kmul = rep_blk ? {r, s} : {r, 1'b0};
  assign kep  = (kmul[1] ? {1'b0, ep, 1'b0} : 19'd0) + (kmul[0] ? {2'b00, ep} : 19'd0);

  // t = X - floor(k e_plus / 4); e_ini = t, or t + e_plus when t <= 0
  assign tval = 19'(x_bits) - (work >> 2);
  assign tneg = work[18] | (work == 19'd0);

  // repeated: e_ini - 1, punctured: e_plus - e_ini
  always_comb begin
    if (cur_rep) begin
      phi_sum = tneg ? work + 19'(rsub) - 19'd1 : work - 19'd1;
    end else begin
      phi_sum = tneg ? 19'd0 - work : 19'(rsub) - work;
    end
  end

  // THRESHOLD STEP
  // next = x - y, plus M when x <= y; for the remainder form no wrap is taken
  logic        in_bits;
  logic        in_rsub;
  logic [16:0] step_x;
  logic [16:0] step_y;
  logic [17:0] step_d;
  logic        step_wrap;
  logic [16:0] step_next;

  assign in_bits = (step >= STEPW'(3)) && (step < STEPW'(SUB + 3));
  assign in_rsub = (step == STEPW'(SUB + 3));

  always_comb begin
    if (in_rsub) begin
      step_x = cur_mod;
      step_y = acc;
    end else if (in_bits) begin
      step_x = acc;
      step_y = delta;
    end else begin
      step_x = acc;
      step_y = rsub;
    end
  end

  assign step_d    = {1'b0, step_x} - {1'b0, step_y};
  assign step_wrap = !in_rsub && (step_d[17] || step_d == 18'd0);
  assign step_next = step_wrap ? 17'(step_d) + cur_mod : 17'(step_d);

  // SEQUENCE
  logic seq_en;
  logic seq_clk;

  assign seq_en = (|start) | busy;

  hstx_cg u_cg_seq (
    .clk         (clk),
    .enable      (seq_en),
    .test_enable (scan_en),
    .gclk        (seq_clk)
  );

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      cur  <= '0;
    end else if (|start) begin
      busy <= 1'b1;
      step <= '0;
      cur  <= start[2] ? 2'd2 : (start[1] ? 2'd1 : 2'd0);
    end else begin
      busy <= (step != STEPW'(LAST));
      step <= step + STEPW'(1);
    end
  end

  // WORKING REGISTERS
  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta   <= '0;
      work    <= '0;
      acc     <= '0;
      rsub    <= '0;
      qacc    <= '0;
      qsub    <= '0;
      cur_rep <= 1'b0;
      cur_mod <= '0;
    end else if (busy) begin
      case (step)
        STEPW'(0): begin
          delta   <= grow ? ep : em;
          work    <= kep;
          rsub    <= ep;
          cur_rep <= grow;
          cur_mod <= grow ? dn : ep;
        end
        STEPW'(1): begin
          work <= tval;
        end
        STEPW'(2): begin
          acc  <= cur_mod;
          qacc <= '0;
        end
        default: begin
          if (in_rsub) begin
            rsub <= step_next;
            qsub <= qacc;
          end else if (in_bits) begin
            acc  <= step_next;
            qacc <= qacc + QW'(step_wrap);
          end else begin
            acc  <= step_next;
            qacc <= qacc + qsub + QW'(step_wrap);
          end
        end
      endcase
    end
  end

  // TABLES OF THE THREE STREAMS
  logic [2:0]                par_request;
  logic [2:0]                copy_request;
  logic [2:0][SUB-1:0]       thr_request;
  logic [2:0][NOFF-1:0]      off_request;

  for (genvar x = 0; x < 3; x++) begin : g_stream
    logic mine;
    logic par_en;
    logic par_clk;

    assign mine   = busy & (cur == 2'(x));
    assign par_en = mine & ((step == STEPW'(1)) | (step == STEPW'(2)));
    assign par_request[x] = par_en;

    hstx_cg u_cg_par (
      .clk         (clk),
      .enable      (par_en),
      .test_enable (scan_en),
      .gclk        (par_clk)
    );

    logic        rep_q;
    logic [16:0] mod_q;
    logic [15:0] nt_q;
    logic [16:0] phi_q;

    always_ff @(posedge par_clk or negedge rst_n) begin
      if (!rst_n) begin
        rep_q <= 1'b0;
        mod_q <= '0;
        nt_q  <= '0;
        phi_q <= '0;
      end else if (step == STEPW'(1)) begin
        rep_q <= cur_rep;
        mod_q <= cur_mod;
        nt_q  <= x_sel;
      end else begin
        phi_q <= 17'(phi_sum);
      end
    end

    // current tables, loaded at the switch
    logic        copy_clk;
    logic        cur_rep_q;
    logic [16:0] cur_mod_q;

    assign copy_request[x] = copy;

    hstx_cg u_cg_copy (
      .clk         (clk),
      .enable      (copy),
      .test_enable (scan_en),
      .gclk        (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        cur_rep_q <= 1'b0;
        cur_mod_q <= '0;
      end else begin
        cur_rep_q <= rep_q;
        cur_mod_q <= mod_q;
      end
    end

    assign rep[x]      = cur_rep_q;
    assign modulus[x]  = cur_mod_q;
    assign nt[x]       = nt_q;
    assign phi_init[x] = phi_q;

    // bit thresholds
    for (genvar i = 0; i < SUB; i++) begin : g_thr
      logic thr_en;
      logic thr_clk;
      logic [16:0] thr_q;
      logic        dq_q;

      assign thr_en = mine & (step == STEPW'(i + 3));
      assign thr_request[x][i] = thr_en;

      hstx_cg u_cg_thr (
        .clk         (clk),
        .enable      (thr_en),
        .test_enable (scan_en),
        .gclk        (thr_clk)
      );

      always_ff @(posedge thr_clk or negedge rst_n) begin
        if (!rst_n) begin
          thr_q <= '0;
          dq_q  <= 1'b0;
        end else begin
          thr_q <= step_next;
          dq_q  <= step_wrap;
        end
      end

      logic [16:0] cur_thr_q;
      logic        cur_dq_q;

      always_ff @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
          cur_thr_q <= '0;
          cur_dq_q  <= 1'b0;
        end else begin
          cur_thr_q <= thr_q;
          cur_dq_q  <= dq_q;
        end
      end

      assign thr[x][i*17 +: 17] = cur_thr_q;
      assign dq[x][i]           = cur_dq_q;
    end

    // sub-window thresholds: offset 0 is the last bit threshold, the later ones follow
    // the remainder step; between the window's last one and the word step none is kept
    for (genvar m = 0; m < NOFF; m++) begin : g_off
      localparam int OFF_STEP = (m == 0) ? SUB + 2 : SUB + 3 + m;

      if (m < NSUB || m == NOFF - 1) begin : g_kept
        logic off_en;
        logic off_clk;

        assign off_en = mine & (step == STEPW'(OFF_STEP));
        assign off_request[x][m] = off_en;

        hstx_cg u_cg_off (
          .clk         (clk),
          .enable      (off_en),
          .test_enable (scan_en),
          .gclk        (off_clk)
        );

        // the first sub-window threshold is the last bit threshold, so it is not kept twice
        if (m < NSUB) begin : g_keep
          logic [QW-1:0] qoff_q;
          logic [QW-1:0] cur_qoff_q;

          always_ff @(posedge off_clk or negedge rst_n) begin
            if (!rst_n) qoff_q <= '0;
            else        qoff_q <= (m == 0) ? qacc + QW'(step_wrap) : qacc + qsub + QW'(step_wrap);
          end

          always_ff @(posedge copy_clk or negedge rst_n) begin
            if (!rst_n) cur_qoff_q <= '0;
            else        cur_qoff_q <= qoff_q;
          end

          assign qoff[x][m*QW +: QW] = cur_qoff_q;

          if (m == 0) begin : g_first
            assign roff[x][0 +: 17] = thr[x][(SUB-1)*17 +: 17];
          end else begin : g_later
            logic [16:0] roff_q;
            logic [16:0] cur_roff_q;

            always_ff @(posedge off_clk or negedge rst_n) begin
              if (!rst_n) roff_q <= '0;
              else        roff_q <= step_next;
            end

            always_ff @(posedge copy_clk or negedge rst_n) begin
              if (!rst_n) cur_roff_q <= '0;
              else        cur_roff_q <= roff_q;
            end

            assign roff[x][m*17 +: 17] = cur_roff_q;
          end
        end

        if (m == NOFF - 1) begin : g_word
          if (STEP64) begin : g_r64
            logic [16:0] r64_q;
            logic [16:0] cur_r64_q;

            always_ff @(posedge off_clk or negedge rst_n) begin
              if (!rst_n) r64_q <= '0;
              else        r64_q <= step_next;
            end

            always_ff @(posedge copy_clk or negedge rst_n) begin
              if (!rst_n) cur_r64_q <= '0;
              else        cur_r64_q <= r64_q;
            end

            assign r64[x] = cur_r64_q;
          end else begin : g_nor64
            assign r64[x] = '0;
          end
        end
      end else begin : g_dropped
        assign off_request[x][m] = 1'b0;
      end
    end
  end

  assign clock_request = |{seq_en, par_request, copy_request, thr_request, off_request};

endmodule
