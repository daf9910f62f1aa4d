// HARQ bit selection: second rate matching of the coded-bit bursts into the staging regions.
module hstx_sel
  import hstx_pkg::*;
#(
  parameter int W = SEL_BITS                   // coded bits examined a cycle
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // descriptor table and switch point
  input  logic                    commit,
  input  logic [BLOCKS-1:0]       nt_user_valid,
  input  user_desc_t [BLOCKS-1:0] nt_user,
  input  logic                    switch_now,

  // coded-bit words from the parser
  input  logic                    raw_valid,
  output logic                    raw_ready,
  input  logic [63:0]             raw_data,
  input  logic                    raw_first,
  input  logic [1:0]              raw_carrier,
  input  logic [1:0]              raw_user,
  input  logic [1:0]              raw_stream,
  input  logic [9:0]              raw_word,

  // build
  output logic                    build_open,
  input  logic                    build_done,
  output logic                    abort,
  output logic                    ev_overrun,
  output logic                    ev_dropped,

  // staging port
  output logic                    stg_req,
  input  logic                    stg_gnt,
  output logic [8:0]              stg_addr,
  output logic [63:0]             stg_data,
  output logic [15:0]             wp_sys,
  output logic [15:0]             wp_p1,
  output logic [15:0]             wp_p2,
  input  logic [15:0]             rp_sys,
  input  logic [15:0]             rp_p1,
  input  logic [15:0]             rp_p2,

  // block records to collection
  output logic                    blk_valid,
  input  logic                    blk_ready,
  output block_info_t             blk_info
);

  // A window is W coded bits of one word, or W selected bits under repetition.
  // It is cut into sub-windows of SUB bits whose phases come from the window's
  // phase by one wrapped addition each. Punctured windows sit at fixed places
  // of the word; a repeated window that runs past the word is done again on the
  // stream's next word, from the same phase, for the outputs that fell outside.
  localparam int SUB    = (W % 8 == 0) ? 8 : 4;
  localparam int NSUB   = W / SUB;
  localparam int QW     = $clog2(W + 1);
  localparam int NWIN   = (64 + W - 1) / W;
  localparam int PLAST  = W * (NWIN - 1);
  localparam int JLAST  = 64 - PLAST;
  localparam bit STEP64 = (64 % W) != 0;

  // UNIT CLOCK
  // Every gate of the unit hangs on this one. Its enable must be the OR of all their enables,
  // because a gate left out of the OR would lose clock edges.
  logic unit_clk;
  logic unit_request;

  hstx_cg u_cg_unit (
    .clk         (clk),
    .enable      (unit_request),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  // BUILD CONTROL
  logic        open_q;
  logic        kill;                             // abort at the switch point
  logic        start_q;                          // the cycle after the commit
  logic        cur_valid;
  logic [3:0]  cur_block;
  logic        have_next;
  logic [3:0]  next_block;
  logic [2:0]  done;
  logic [2:0]  tbl_next;
  logic        tbl_run;
  logic        pipe_empty;
  logic        setup_ready;
  logic        setup_start;
  logic        switch_blk;
  logic        close;
  logic        clear_pipe;

  // the build is open from the commit's own cycle, because the parser may take the
  // first burst header in the cycle that the commit comes out
  assign build_open = open_q | commit;

  assign kill       = switch_now & open_q;
  assign abort      = kill;
  assign ev_overrun = kill;
  assign close      = build_done & open_q;
  assign clear_pipe = commit | kill | close;

  // first described block after a given one
  logic        first_found;
  logic [3:0]  first_block;
  logic        after_found;
  logic [3:0]  after_block;

  always_comb begin
    first_found = 1'b0;
    first_block = '0;
    after_found = 1'b0;
    after_block = '0;
    for (int b = BLOCKS - 1; b >= 0; b--) begin
      if (nt_user_valid[b]) begin
        first_found = 1'b1;
        first_block = 4'(b);
      end
      if (nt_user_valid[b] && 4'(b) > next_block) begin
        after_found = 1'b1;
        after_block = 4'(b);
      end
    end
  end

  assign switch_blk = open_q & have_next & setup_ready & (&tbl_next) & ~tbl_run
                    & (&done) & pipe_empty & ~blk_valid;

  assign setup_start = (start_q & first_found) | (switch_blk & after_found);

  logic control_en;
  logic control_clk;

  assign control_en = commit | kill | close | start_q | switch_blk;

  hstx_cg u_cg_control (
    .clk         (unit_clk),
    .enable      (control_en),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      start_q    <= 1'b0;
      cur_valid  <= 1'b0;
      cur_block  <= '0;
      have_next  <= 1'b0;
      next_block <= '0;
    end else if (commit) begin
      open_q <= 1'b1;
      start_q    <= 1'b1;
      cur_valid  <= 1'b0;
      have_next  <= 1'b0;
    end else if (kill | close) begin
      open_q <= 1'b0;
      start_q    <= 1'b0;
      cur_valid  <= 1'b0;
      have_next  <= 1'b0;
    end else if (start_q) begin
      // an empty table closes the build at once
      start_q    <= 1'b0;
      open_q <= first_found;
      have_next  <= first_found;
      next_block <= first_block;
    end else if (switch_blk) begin
      cur_valid  <= 1'b1;
      cur_block  <= next_block;
      have_next  <= after_found;
      next_block <= after_block;
    end
  end

  // SET-UP
  logic         setup_request;
  logic [15:0]  set_nsys;
  logic [15:0]  set_np1;
  logic [15:0]  set_np2;
  logic         set_s;
  logic         set_r;
  logic         set_rep;
  block_info_t  set_info;

  hstx_sel_setup u_setup (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (setup_start),
    .index         (start_q ? first_block : after_block),
    .nt_user_valid (nt_user_valid),
    .nt_user       (nt_user),
    .clear         (clear_pipe),
    .consume       (switch_blk),
    .ready         (setup_ready),
    .nsys          (set_nsys),
    .np1           (set_np1),
    .np2           (set_np2),
    .s             (set_s),
    .r             (set_r),
    .rep_blk       (set_rep),
    .info          (set_info),
    .clock_request (setup_request)
  );

  // STREAM TABLES
  logic [2:0]              tbl_rep;
  logic [2:0][16:0]        tbl_mod;
  logic [2:0][16:0]        tbl_phi;
  logic [2:0][15:0]        tbl_nt;
  logic [2:0][SUB*17-1:0]  tbl_thr;
  logic [2:0][SUB-1:0]     tbl_dq;
  logic [2:0][NSUB*17-1:0] tbl_roff;
  logic [2:0][NSUB*QW-1:0] tbl_qoff;
  logic [2:0][16:0]        tbl_r64;
  logic [2:0][15:0]        tbl_bits;
  logic [2:0][15:0]        tbl_sel;
  logic [2:0]              tbl_start;
  logic                    table_request;

  assign tbl_bits[0] = set_nsys;
  assign tbl_bits[1] = set_np1;
  assign tbl_bits[2] = set_np2;
  assign tbl_sel[0]  = set_info.nt_sys;
  assign tbl_sel[1]  = set_info.nt_par >> 1;
  assign tbl_sel[2]  = set_info.nt_par - (set_info.nt_par >> 1);

  // the next block's tables are built while the current block is selected
  hstx_sel_table #(
    .SUB    (SUB),
    .NSUB   (NSUB),
    .QW     (QW),
    .STEP64 (STEP64)
  ) u_table (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request       ({3{open_q & setup_ready}} & ~tbl_next),
    .copy          (switch_blk),
    .bits          (tbl_bits),
    .sel           (tbl_sel),
    .s             (set_s),
    .r             (set_r),
    .rep_blk       (set_rep),
    .start         (tbl_start),
    .busy          (tbl_run),
    .rep           (tbl_rep),
    .modulus       (tbl_mod),
    .phi_init      (tbl_phi),
    .nt            (tbl_nt),
    .thr           (tbl_thr),
    .dq            (tbl_dq),
    .roff          (tbl_roff),
    .qoff          (tbl_qoff),
    .r64           (tbl_r64),
    .clock_request (table_request)
  );

  logic [2:0] tbl_next_next;
  logic       tbl_next_en;
  logic       tbl_next_clk;

  always_comb begin
    if (clear_pipe | switch_blk) tbl_next_next = '0;
    else                         tbl_next_next = tbl_next | tbl_start;
  end

  assign tbl_next_en = tbl_next_next != tbl_next;

  hstx_cg u_cg_tbl_next (
    .clk         (unit_clk),
    .enable      (tbl_next_en),
    .test_enable (scan_en),
    .gclk        (tbl_next_clk)
  );

  always_ff @(posedge tbl_next_clk or negedge rst_n) begin
    if (!rst_n) tbl_next <= '0;
    else        tbl_next <= tbl_next_next;
  end

  // BLOCK RECORD
  logic rec_clk;
  logic rec_en;

  assign rec_en = switch_blk;

  hstx_cg u_cg_rec (
    .clk         (unit_clk),
    .enable      (rec_en),
    .test_enable (scan_en),
    .gclk        (rec_clk)
  );

  always_ff @(posedge rec_clk or negedge rst_n) begin
    if (!rst_n) blk_info <= '0;
    else        blk_info <= set_info;
  end

  // collection is ready at idle, so the gate opens on a change only
  logic blk_valid_next;
  logic blk_valid_en;
  logic blk_valid_clk;

  always_comb begin
    if (clear_pipe)      blk_valid_next = 1'b0;
    else if (switch_blk) blk_valid_next = 1'b1;
    else if (blk_ready)  blk_valid_next = 1'b0;
    else                 blk_valid_next = blk_valid;
  end

  assign blk_valid_en = blk_valid_next != blk_valid;

  hstx_cg u_cg_blk_valid (
    .clk         (unit_clk),
    .enable      (blk_valid_en),
    .test_enable (scan_en),
    .gclk        (blk_valid_clk)
  );

  always_ff @(posedge blk_valid_clk or negedge rst_n) begin
    if (!rst_n) blk_valid <= 1'b0;
    else        blk_valid <= blk_valid_next;
  end

  // BURST DECISIONS
  typedef enum logic [1:0] {
    NONE,
    TAKE,
    DROP
  } burst_t;

  burst_t           burst;
  logic [2:0][9:0]  expect_word;
  logic             ib_valid;
  logic [1:0]       ib_stream;
  logic [63:0]      ib_word;
  logic [3:0]       raw_block;
  logic             in_order;
  logic             word_ok;
  logic             first_take;
  logic             first_hold;
  logic             next_take;
  logic             take_word;
  logic             drop_first;

  assign raw_block = {raw_carrier, raw_user};
  assign word_ok   = (raw_stream != 2'd3) & (raw_word == expect_word[raw_stream]) & ~done[raw_stream];
  assign in_order  = open_q & cur_valid & (raw_block == cur_block);

  // A later block waits at the head until the current one is complete at the input.
  // Once the last block's input is complete, any burst waits until the build closes,
  // so that the end of a build shows at the ports as the moment that burst is dropped.
  // done rises only when the last words have left the pipeline, so while the last
  // block is selected a burst that it cannot take also waits for the pipeline to empty.
  logic last_cur;
  logic all_in;
  logic settle;

  assign last_cur   = cur_valid & ~have_next;
  assign all_in     = last_cur & (&done);
  assign settle     = last_cur & ~pipe_empty;
  assign first_take = in_order & word_ok;
  assign first_hold = ~first_take & open_q
                    & ((nt_user_valid[raw_block] & (~cur_valid | (raw_block > cur_block))) | all_in | settle);
  assign next_take  = (burst == TAKE) & in_order & word_ok;

  assign raw_ready  = raw_first ? (first_take ? ~ib_valid : ~first_hold)
                                : (next_take ? ~ib_valid : 1'b1);
  assign take_word  = raw_valid & raw_ready & (raw_first ? first_take : next_take);
  assign drop_first = raw_valid & raw_ready & raw_first & ~first_take;

  burst_t burst_next;
  logic   ev_dropped_next;
  logic   burst_en;
  logic   burst_clk;

  always_comb begin
    burst_next      = burst;
    ev_dropped_next = drop_first;
    if (clear_pipe) begin
      burst_next      = NONE;
      ev_dropped_next = 1'b0;
    end else if (raw_valid & raw_ready & raw_first) begin
      burst_next = first_take ? TAKE : DROP;
    end
  end

  assign burst_en = {burst_next, ev_dropped_next} != {burst, ev_dropped};

  hstx_cg u_cg_burst (
    .clk         (unit_clk),
    .enable      (burst_en),
    .test_enable (scan_en),
    .gclk        (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst      <= NONE;
      ev_dropped <= 1'b0;
    end else begin
      burst      <= burst_next;
      ev_dropped <= ev_dropped_next;
    end
  end

  logic [2:0] expect_request;

  for (genvar x = 0; x < 3; x++) begin : g_expect
    logic ex_en;
    logic ex_clk;

    assign ex_en = clear_pipe | switch_blk | (take_word & (raw_stream == 2'(x)));
    assign expect_request[x] = ex_en;

    hstx_cg u_cg_expect (
      .clk         (unit_clk),
      .enable      (ex_en),
      .test_enable (scan_en),
      .gclk        (ex_clk)
    );

    logic [9:0] word_q;

    always_ff @(posedge ex_clk or negedge rst_n) begin
      if (!rst_n)                       word_q <= '0;
      else if (clear_pipe | switch_blk) word_q <= '0;
      else                              word_q <= word_q + 10'd1;
    end

    assign expect_word[x] = word_q;
  end

  // INPUT BUFFER
  logic ib_clk;
  logic ib_load;
  logic s1_load;

  hstx_cg u_cg_ib (
    .clk         (unit_clk),
    .enable      (take_word),
    .test_enable (scan_en),
    .gclk        (ib_clk)
  );

  always_ff @(posedge ib_clk or negedge rst_n) begin
    if (!rst_n) begin
      ib_stream <= '0;
      ib_word   <= '0;
    end else begin
      ib_stream <= raw_stream;
      ib_word   <= raw_data;
    end
  end

  assign ib_load = take_word;

  logic ib_valid_en;
  logic ib_valid_clk;

  assign ib_valid_en = clear_pipe | ib_load | s1_load;

  hstx_cg u_cg_ib_valid (
    .clk         (unit_clk),
    .enable      (ib_valid_en),
    .test_enable (scan_en),
    .gclk        (ib_valid_clk)
  );

  always_ff @(posedge ib_valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      ib_valid <= 1'b0;
    end else if (clear_pipe) begin
      ib_valid <= 1'b0;
    end else if (ib_load) begin
      ib_valid <= 1'b1;
    end else if (s1_load) begin
      ib_valid <= 1'b0;
    end
  end

  // WINDOW ISSUE
  logic                 advance;
  logic                 pack_full;
  logic                 s1_valid;
  logic [1:0]           s1_stream;
  logic [63:0]          s1_word;
  logic [16:0]          s1_phase;
  logic signed [7:0]    s1_pos;
  logic [16:0]          s1_wphase;
  logic [2:0][16:0]     st_phase;
  logic [2:0][7:0]      st_pos;

  assign advance = ~pack_full;

  logic              s1_rep;
  logic [16:0]       s1_mod;
  logic [16:0]       s1_step_thr;
  logic [QW-1:0]     s1_step_q;
  logic [16:0]       s1_word_thr;
  logic [17:0]       s1_diff;
  logic              s1_wrap;
  logic [16:0]       s1_next;
  logic [QW-1:0]     s1_wraps;
  logic [17:0]       s1_wdiff;
  logic [16:0]       s1_wnext;
  logic signed [8:0] s1_reach;
  logic              s1_adv;
  logic              s1_end;
  logic              s1_killed;
  logic              s1_done;
  logic [16:0]       s1_phase_next;
  logic signed [7:0] s1_pos_next;
  logic [W-1:0]      s1_bits;


  // phase after the whole window
  assign s1_diff  = {1'b0, s1_phase} - {1'b0, s1_step_thr};
  assign s1_wrap  = ~s1_diff[17];
  assign s1_next  = s1_wrap ? 17'(s1_diff) : 17'(s1_diff) + s1_mod;
  assign s1_wraps = s1_step_q + QW'(s1_wrap);

  // phase of the next word when the window does not divide the word
  assign s1_wdiff = {1'b0, s1_wphase} - {1'b0, s1_word_thr};
  assign s1_wnext = ~s1_wdiff[17] ? 17'(s1_wdiff) : 17'(s1_wdiff) + s1_mod;

  // repeated windows move by the sources they used, punctured ones by W
  assign s1_reach  = 9'(s1_pos) + 9'(s1_wraps);
  assign s1_adv    = s1_reach < 9'sd64;
  assign s1_end    = s1_rep ? ~s1_adv : (s1_pos == 8'(PLAST));
  assign s1_killed = done[s1_stream];
  assign s1_done   = s1_end | s1_killed;

  always_comb begin
    if (s1_rep) begin
      s1_phase_next = s1_adv ? s1_next : s1_phase;
      s1_pos_next   = s1_adv ? 8'(s1_reach) : s1_pos - 8'sd64;
    end else if (s1_pos == 8'(PLAST)) begin
      s1_phase_next = STEP64 ? s1_wnext : s1_next;
      s1_pos_next   = '0;
    end else begin
      s1_phase_next = s1_next;
      s1_pos_next   = s1_pos + 8'(W);
    end
  end

  // window bits word[(pos + t) mod 64]; those outside the word are not counted
  assign s1_bits = W'({s1_word, s1_word} >> s1_pos[5:0]);

  assign s1_load = advance & ib_valid & (~s1_valid | s1_done);

  // the next word of the same stream starts from this word's end state
  logic              same_stream;
  logic [16:0]       load_phase;
  logic signed [7:0] load_pos;

  assign same_stream = s1_valid & (ib_stream == s1_stream);
  assign load_phase  = same_stream ? s1_phase_next : st_phase[ib_stream];
  assign load_pos    = same_stream ? s1_pos_next : st_pos[ib_stream];

  // the word has a gate of its own, because its load comes late in the cycle
  logic s1_clk;
  logic s1_en;
  logic word_clk;

  assign s1_en = advance & (s1_valid | ib_valid);

  hstx_cg u_cg_s1 (
    .clk         (unit_clk),
    .enable      (s1_en),
    .test_enable (scan_en),
    .gclk        (s1_clk)
  );

  hstx_cg u_cg_word (
    .clk         (unit_clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  // the stream's window step is taken with the word, off the loop of the phase
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_stream   <= '0;
      s1_word     <= '0;
      s1_wphase   <= '0;
      s1_rep      <= 1'b0;
      s1_mod      <= '0;
      s1_step_thr <= '0;
      s1_step_q   <= '0;
      s1_word_thr <= '0;
    end else begin
      s1_stream   <= ib_stream;
      s1_word     <= ib_word;
      s1_wphase   <= load_phase;
      s1_rep      <= tbl_rep[ib_stream];
      s1_mod      <= tbl_mod[ib_stream];
      s1_step_thr <= tbl_roff[ib_stream][(NSUB-1)*17 +: 17];
      s1_step_q   <= tbl_qoff[ib_stream][(NSUB-1)*QW +: QW];
      s1_word_thr <= tbl_r64[ib_stream];
    end
  end

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_phase <= '0;
      s1_pos   <= '0;
    end else if (s1_load) begin
      s1_phase <= load_phase;
      s1_pos   <= load_pos;
    end else begin
      s1_phase <= s1_phase_next;
      s1_pos   <= s1_pos_next;
    end
  end

  // advance is high at idle, so the gate opens on a change only
  logic s1_valid_next;
  logic s1_valid_en;
  logic s1_valid_clk;

  always_comb begin
    if (clear_pipe)   s1_valid_next = 1'b0;
    else if (advance) s1_valid_next = s1_load | (s1_valid & ~s1_done);
    else              s1_valid_next = s1_valid;
  end

  assign s1_valid_en = s1_valid_next != s1_valid;

  hstx_cg u_cg_s1_valid (
    .clk         (unit_clk),
    .enable      (s1_valid_en),
    .test_enable (scan_en),
    .gclk        (s1_valid_clk)
  );

  always_ff @(posedge s1_valid_clk or negedge rst_n) begin
    if (!rst_n) s1_valid <= 1'b0;
    else        s1_valid <= s1_valid_next;
  end

  // STREAM STATE
  logic [2:0] state_request;

  for (genvar x = 0; x < 3; x++) begin : g_state
    logic st_en;
    logic st_clk;
    logic st_save;

    assign st_save = advance & s1_valid & s1_done & (s1_stream == 2'(x));
    assign st_en   = switch_blk | st_save;
    assign state_request[x] = st_en;

    hstx_cg u_cg_state (
      .clk         (unit_clk),
      .enable      (st_en),
      .test_enable (scan_en),
      .gclk        (st_clk)
    );

    logic [16:0] phase_q;
    logic [7:0]  pos_q;

    always_ff @(posedge st_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_q <= '0;
        pos_q   <= '0;
      end else if (switch_blk) begin
        phase_q <= tbl_phi[x];
        pos_q   <= '0;
      end else begin
        phase_q <= s1_phase_next;
        pos_q   <= s1_pos_next;
      end
    end

    assign st_phase[x] = phase_q;
    assign st_pos[x]   = pos_q;
  end

  // SELECTION
  logic          win_busy;
  logic          sel_valid;
  logic [1:0]    sel_stream;
  logic [W-1:0]  sel_bits;
  logic [QW-1:0] sel_count;
  logic          window_request;

  hstx_sel_window #(
    .W     (W),
    .SUB   (SUB),
    .NSUB  (NSUB),
    .QW    (QW),
    .JLAST (JLAST)
  ) u_window (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .flush         (clear_pipe),
    .in_valid      (s1_valid & ~s1_killed),
    .in_stream     (s1_stream),
    .in_rep        (s1_rep),
    .in_bits       (s1_bits),
    .in_phase      (s1_phase),
    .in_pos        (s1_pos),
    .in_wraps      (s1_wraps),
    .in_part       (STEP64 & ~s1_rep & (s1_pos == 8'(PLAST))),
    .in_redo       (s1_pos[7]),
    .in_wend       (s1_rep & ~s1_adv),
    .modulus       (tbl_mod),
    .thr           (tbl_thr),
    .dq            (tbl_dq),
    .roff          (tbl_roff),
    .qoff          (tbl_qoff),
    .out_valid     (sel_valid),
    .out_stream    (sel_stream),
    .out_bits      (sel_bits),
    .out_count     (sel_count),
    .busy          (win_busy),
    .clock_request (window_request)
  );

  // PACKING AND STAGING WRITES
  logic             pack_busy;
  logic [2:0][15:0] wp;
  logic [2:0][15:0] rp;
  logic             pack_request;

  assign rp[0] = rp_sys;
  assign rp[1] = rp_p1;
  assign rp[2] = rp_p2;

  hstx_sel_pack #(
    .W  (W),
    .QW (QW)
  ) u_pack (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (commit | kill),
    .load          (switch_blk),
    .nt            (tbl_nt),
    .advance       (advance),
    .in_valid      (sel_valid),
    .in_stream     (sel_stream),
    .in_bits       (sel_bits),
    .in_count      (sel_count),
    .done          (done),
    .full          (pack_full),
    .busy          (pack_busy),
    .stg_req       (stg_req),
    .stg_gnt       (stg_gnt),
    .stg_addr      (stg_addr),
    .stg_data      (stg_data),
    .wp            (wp),
    .rp            (rp),
    .clock_request (pack_request)
  );

  assign wp_sys = wp[0];
  assign wp_p1  = wp[1];
  assign wp_p2  = wp[2];

  assign pipe_empty = ~ib_valid & ~s1_valid & ~win_busy & ~pack_busy;

  // UNIT CLOCK REQUEST
  assign unit_request = |{control_en, setup_request, table_request, tbl_next_en, rec_en, blk_valid_en,
                          burst_en, expect_request, take_word, ib_valid_en, s1_en, s1_load,
                          s1_valid_en, state_request, window_request, pack_request};

  // INVARIANTS
  a_buffer_free: assert property (@(posedge clk) disable iff (!rst_n) take_word |-> !ib_valid);
  a_switch_empty: assert property (@(posedge clk) disable iff (!rst_n) switch_blk |-> pipe_empty && (&done));

endmodule
