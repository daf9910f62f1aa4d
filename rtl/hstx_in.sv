// Input unit: fabric receiver, asynchronous FIFO, packet parser, next descriptor table and error flags.
module hstx_in
  import hstx_pkg::*;
(
  input  logic                     fab_clk,
  input  logic                     fab_rst_n,
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // fabric stream, fab_clk
  input  logic                     fab_valid,
  input  logic [63:0]              fab_data,
  output logic                     fab_ready,
  output logic [3:0]               fab_err,

  // sequencer
  input  logic                     seq_valid,
  input  logic [2:0]               seq_subframe,
  input  logic                     seq_accept,
  input  logic                     seq_late,
  input  logic                     seq_clear,

  // events into the flags
  input  logic                     ev_overrun_sel,
  input  logic                     ev_overrun_cmb,
  input  logic                     ev_dropped_sel,
  input  logic                     ev_strobe,

  // next descriptor table
  input  logic                     build_open,
  output logic                     commit,
  output logic [2:0]               nt_subframe,
  output logic                     nt_committed,
  output logic [CARRIERS-1:0]      nt_car_valid,
  output logic [CARRIERS*13-1:0]   nt_scr_code,
  output logic [CODES*12-1:0]      nt_gain,
  output logic [BLOCKS-1:0]        nt_user_valid,
  output user_desc_t [BLOCKS-1:0]  nt_user,

  // coded-bit words to selection
  output logic                     raw_valid,
  input  logic                     raw_ready,
  output logic [63:0]              raw_data,
  output logic                     raw_first,
  output logic [1:0]               raw_carrier,
  output logic [1:0]               raw_user,
  output logic [1:0]               raw_stream,
  output logic [9:0]               raw_word
);

  // UNIT CLOCKS
  // One gate for each clock above every gate of the unit. Each must open on the OR of all enables
  // of its side, because a gate left out of the OR would lose clock edges. The synchronizers and the
  // reset handshake stay on the raw clocks, because their inputs come from the other domain.
  logic unit_clk;
  logic unit_request;
  logic fab_unit_clk;
  logic fab_unit_request;

  hstx_cg u_cg_unit (
    .clk         (clk),
    .enable      (unit_request),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  hstx_cg u_cg_unit_fab (
    .clk         (fab_clk),
    .enable      (fab_unit_request),
    .test_enable (scan_en),
    .gclk        (fab_unit_clk)
  );

  // RESET HANDSHAKE
  logic fab_hold;
  logic fab_cut;
  logic clk_hold;

  hstx_in_reset u_reset (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .fab_hold  (fab_hold),
    .fab_cut   (fab_cut),
    .clk_hold  (clk_hold)
  );

  // FRAMING
  // The framer has no gate of its own, so its clock is gated here, on a taken word or a cut.
  logic        wr_en;
  logic [64:0] wr_data;
  logic        wr_full;
  logic        frame_en;
  logic        frame_clk;

  assign frame_en = (fab_valid & fab_ready) | fab_cut;

  hstx_cg u_cg_frame (
    .clk         (fab_unit_clk),
    .enable      (frame_en),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  hstx_in_frame u_frame (
    .fab_clk   (frame_clk),
    .fab_rst_n (fab_rst_n),
    .fab_valid (fab_valid),
    .fab_data  (fab_data),
    .fab_ready (fab_ready),
    .hold      (fab_hold),
    .cut       (fab_cut),
    .full      (wr_full),
    .wr_en     (wr_en),
    .wr_data   (wr_data)
  );

  // FIFO
  logic        head_valid;
  logic [64:0] head;
  logic        head_pop;
  logic        fifo_fab_request;
  logic        fifo_request;

  hstx_in_fifo u_fifo (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fab_unit_clk      (fab_unit_clk),
    .unit_clk          (unit_clk),
    .fab_clock_request (fifo_fab_request),
    .clock_request     (fifo_request),
    .wr_flush          (fab_hold),
    .wr_en             (wr_en),
    .wr_data           (wr_data),
    .wr_full           (wr_full),
    .rd_flush          (clk_hold),
    .rd_pop            (head_pop),
    .rd_valid          (head_valid),
    .rd_data           (head)
  );

  // PARSER
  logic [CARRIERS-1:0]   code_load;
  logic [3*CARRIERS-1:0] gain_load;
  logic [BLOCKS-1:0]     user_load;
  logic                  commit_load;
  logic                  ev_overrun;
  logic                  ev_malformed;
  logic                  ev_dropped;
  logic [3:0]            flag_clear;
  logic                  parse_request;

  hstx_in_parse u_parse (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .restart       (clk_hold),
    .head_valid    (head_valid),
    .head          (head),
    .head_pop      (head_pop),
    .seq_valid     (seq_valid),
    .seq_subframe  (seq_subframe),
    .seq_accept    (seq_accept),
    .seq_late      (seq_late),
    .seq_clear     (seq_clear),
    .build_open    (build_open),
    .nt_subframe   (nt_subframe),
    .nt_committed  (nt_committed),
    .nt_car_valid  (nt_car_valid),
    .nt_user_valid (nt_user_valid),
    .nt_user       (nt_user),
    .code_load     (code_load),
    .gain_load     (gain_load),
    .user_load     (user_load),
    .commit_load   (commit_load),
    .ev_overrun    (ev_overrun),
    .ev_malformed  (ev_malformed),
    .ev_dropped    (ev_dropped),
    .flag_clear    (flag_clear),
    .raw_valid     (raw_valid),
    .raw_ready     (raw_ready),
    .raw_first     (raw_first),
    .raw_carrier   (raw_carrier),
    .raw_user      (raw_user),
    .raw_stream    (raw_stream),
    .raw_word      (raw_word),
    .clock_request (parse_request)
  );

  assign raw_data = head[63:0];

  // TABLE
  logic table_request;

  hstx_in_table u_table (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .seq_subframe  (seq_subframe),
    .seq_clear     (seq_clear),
    .word          (head[60:0]),
    .code_load     (code_load),
    .gain_load     (gain_load),
    .user_load     (user_load),
    .commit_load   (commit_load),
    .commit        (commit),
    .nt_subframe   (nt_subframe),
    .nt_committed  (nt_committed),
    .nt_car_valid  (nt_car_valid),
    .nt_scr_code   (nt_scr_code),
    .nt_gain       (nt_gain),
    .nt_user_valid (nt_user_valid),
    .nt_user       (nt_user),
    .clock_request (table_request)
  );

  // ERROR FLAGS
  // a set in the same cycle as its clear wins
  logic [3:0] flag_set;
  logic [3:0] flags_q;

  assign flag_set[FLAG_OVERRUN]   = ev_overrun | ev_overrun_sel | ev_overrun_cmb;
  assign flag_set[FLAG_MALFORMED] = ev_malformed;
  assign flag_set[FLAG_STROBE]    = ev_strobe;
  assign flag_set[FLAG_DROPPED]   = ev_dropped | ev_dropped_sel;

  logic [3:0] flags_next;
  logic       flags_en;
  logic       flags_gclk;

  always_comb flags_next = (flags_q & ~flag_clear) | flag_set;

  assign flags_en = flags_next != flags_q;

  hstx_cg u_cg_flags (
    .clk         (unit_clk),
    .enable      (flags_en),
    .test_enable (scan_en),
    .gclk        (flags_gclk)
  );

  always_ff @(posedge flags_gclk or negedge rst_n) begin
    if (!rst_n) flags_q <= 4'd0;
    else        flags_q <= flags_next;
  end

  // the flags are sticky levels, so each crosses on its own
  for (genvar b = 0; b < 4; b++) begin : g_err
    hstx_sync u_sync (
      .clk   (fab_clk),
      .rst_n (fab_rst_n),
      .d     (flags_q[b]),
      .q     (fab_err[b])
    );
  end

  // UNIT CLOCK REQUESTS
  assign unit_request     = |{fifo_request, parse_request, table_request, flags_en};
  assign fab_unit_request = |{fifo_fab_request, frame_en};

endmodule
