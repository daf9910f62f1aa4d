// HSDPA multicode transmit engine for four sector-carriers.
module hstx
  import hstx_pkg::*;
(
  // timing unit, southwest
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tm_frame,
  input  logic        tm_tti,

  // fabric stream, north
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_valid,
  input  logic [63:0] fab_data,
  output logic        fab_ready,
  output logic [3:0]  fab_err,

  // chip samples, east
  output logic        smp_valid,
  output logic [1:0]  smp_carrier,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q,

  // scan, west
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic rst_clk_n;
  logic rst_fab_n;

  hstx_rst_sync u_rst_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_clk_n)
  );

  hstx_rst_sync u_rst_fab (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_fab_n)
  );

  // the chains are stitched after placement
  assign scan_out = 8'h00;

  // SEQUENCER
  logic        seq_valid;
  logic [4:0]  seq_phase;
  logic [15:0] seq_chip;
  logic [2:0]  seq_subframe;
  logic [8:0]  seq_sym;
  logic        seq_tti_set;
  logic        seq_tti_start;
  logic        seq_switch;
  logic        seq_clear;
  logic        seq_accept;
  logic        seq_late;
  logic        seq_sym_start;
  logic        seq_strobe_err;

  hstx_seq u_seq (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .scan_en    (scan_en),
    .tm_frame   (tm_frame),
    .tm_tti     (tm_tti),
    .valid      (seq_valid),
    .phase      (seq_phase),
    .chip       (seq_chip),
    .subframe   (seq_subframe),
    .sym        (seq_sym),
    .tti_set    (seq_tti_set),
    .tti_start  (seq_tti_start),
    .switch_now (seq_switch),
    .clear_now  (seq_clear),
    .accept     (seq_accept),
    .late       (seq_late),
    .sym_start  (seq_sym_start),
    .strobe_err (seq_strobe_err)
  );

  // INPUT
  logic                      in_commit;
  logic [2:0]                nt_subframe;
  logic                      nt_committed;
  logic [CARRIERS-1:0]       nt_car_valid;
  logic [CARRIERS*13-1:0]    nt_scr_code;
  logic [CODES*12-1:0]       nt_gain;
  logic [BLOCKS-1:0]         nt_user_valid;
  user_desc_t [BLOCKS-1:0]   nt_user;
  logic                      raw_valid;
  logic                      raw_ready;
  logic [63:0]               raw_data;
  logic                      raw_first;
  logic [1:0]                raw_carrier;
  logic [1:0]                raw_user;
  logic [1:0]                raw_stream;
  logic [9:0]                raw_word;
  logic                      build_open;
  logic                      ev_overrun_sel;
  logic                      ev_overrun_cmb;
  logic                      ev_dropped_sel;

  hstx_in u_in (
    .fab_clk        (fab_clk),
    .fab_rst_n      (rst_fab_n),
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .scan_en        (scan_en),
    .fab_valid      (fab_valid),
    .fab_data       (fab_data),
    .fab_ready      (fab_ready),
    .fab_err        (fab_err),
    .seq_valid      (seq_valid),
    .seq_subframe   (seq_subframe),
    .seq_accept     (seq_accept),
    .seq_late       (seq_late),
    .seq_clear      (seq_clear),
    .ev_overrun_sel (ev_overrun_sel),
    .ev_overrun_cmb (ev_overrun_cmb),
    .ev_dropped_sel (ev_dropped_sel),
    .ev_strobe      (seq_strobe_err),
    .build_open     (build_open),
    .commit         (in_commit),
    .nt_subframe    (nt_subframe),
    .nt_committed   (nt_committed),
    .nt_car_valid   (nt_car_valid),
    .nt_scr_code    (nt_scr_code),
    .nt_gain        (nt_gain),
    .nt_user_valid  (nt_user_valid),
    .nt_user        (nt_user),
    .raw_valid      (raw_valid),
    .raw_ready      (raw_ready),
    .raw_data       (raw_data),
    .raw_first      (raw_first),
    .raw_carrier    (raw_carrier),
    .raw_user       (raw_user),
    .raw_stream     (raw_stream),
    .raw_word       (raw_word)
  );

  // SELECTION
  logic              sel_stg_req;
  logic              sel_stg_gnt;
  logic [8:0]        sel_stg_addr;
  logic [63:0]       sel_stg_data;
  logic [15:0]       sel_wp_sys;
  logic [15:0]       sel_wp_p1;
  logic [15:0]       sel_wp_p2;
  logic              sel_abort;
  logic              blk_valid;
  logic              blk_ready;
  block_info_t       blk_info;
  logic [15:0]       col_rp_sys;
  logic [15:0]       col_rp_p1;
  logic [15:0]       col_rp_p2;
  logic              col_build_done;
  logic [BLOCKS-1:0] col_blk_done;

  hstx_sel u_sel (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .scan_en       (scan_en),
    .commit        (in_commit),
    .nt_user_valid (nt_user_valid),
    .nt_user       (nt_user),
    .switch_now    (seq_switch),
    .raw_valid     (raw_valid),
    .raw_ready     (raw_ready),
    .raw_data      (raw_data),
    .raw_first     (raw_first),
    .raw_carrier   (raw_carrier),
    .raw_user      (raw_user),
    .raw_stream    (raw_stream),
    .raw_word      (raw_word),
    .build_open    (build_open),
    .build_done    (col_build_done),
    .abort         (sel_abort),
    .ev_overrun    (ev_overrun_sel),
    .ev_dropped    (ev_dropped_sel),
    .stg_req       (sel_stg_req),
    .stg_gnt       (sel_stg_gnt),
    .stg_addr      (sel_stg_addr),
    .stg_data      (sel_stg_data),
    .wp_sys        (sel_wp_sys),
    .wp_p1         (sel_wp_p1),
    .wp_p2         (sel_wp_p2),
    .rp_sys        (col_rp_sys),
    .rp_p1         (col_rp_p1),
    .rp_p2         (col_rp_p2),
    .blk_valid     (blk_valid),
    .blk_ready     (blk_ready),
    .blk_info      (blk_info)
  );

  // STAGING MEMORY
  logic        col_stg_req;
  logic [8:0]  col_stg_addr;
  logic [63:0] stg_dout;

  // collection reads first, because selection runs ahead and can wait
  assign sel_stg_gnt = sel_stg_req & ~col_stg_req;

  logic staging_clk;
  logic staging_request;

  hstx_cg u_cg_staging (
    .clk         (clk),
    .enable      (staging_request),
    .test_enable (scan_en),
    .gclk        (staging_clk)
  );

  hstx_sram_512x64 u_stg (
    .clk           (staging_clk),
    .rst_n         (rst_clk_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .en            (col_stg_req | sel_stg_req),
    .we            (~col_stg_req),
    .addr          (col_stg_req ? col_stg_addr : sel_stg_addr),
    .din           (sel_stg_data),
    .dout          (stg_dout),
    .clock_request (staging_request)
  );

  // COLLECTION
  logic [2:0]        col_tti_we;
  logic [9:0]        col_tti_addr [3];
  logic [63:0]       col_tti_data [3];
  logic              col_set;

  hstx_col u_col (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .commit      (in_commit),
    .abort       (sel_abort),
    .tti_set     (seq_tti_set),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk_info    (blk_info),
    .wp_sys      (sel_wp_sys),
    .wp_p1       (sel_wp_p1),
    .wp_p2       (sel_wp_p2),
    .rp_sys      (col_rp_sys),
    .rp_p1       (col_rp_p1),
    .rp_p2       (col_rp_p2),
    .stg_req     (col_stg_req),
    .stg_addr    (col_stg_addr),
    .stg_dout    (stg_dout),
    .tti_we      (col_tti_we),
    .tti_addr    (col_tti_addr),
    .tti_data    (col_tti_data),
    .build_set   (col_set),
    .blk_done    (col_blk_done),
    .build_done  (col_build_done)
  );

  // ON-AIR MASK SOURCE
  // Done bits count only for a committed table, so a TTI whose commit never came keeps every code off.
  logic [BLOCKS-1:0] onair_done;

  assign onair_done = col_blk_done & {BLOCKS{nt_committed}};

  // READOUT
  logic [2:0]  rd_tti_req;
  logic [9:0]  rd_tti_addr;
  logic        rd_set;
  logic [63:0] tti_dout [6];
  logic [63:0] rd_tti_dout [3];
  logic        rd_win_req;
  logic        rd_win_gnt;
  logic [7:0]  rd_win_addr;
  logic [31:0] rd_win_data;

  hstx_rd u_rd (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .scan_en       (scan_en),
    .seq_valid     (seq_valid),
    .seq_sym       (seq_sym),
    .seq_sym_start (seq_sym_start),
    .seq_switch    (seq_switch),
    .seq_tti_set   (seq_tti_set),
    .nt_user_valid (nt_user_valid),
    .nt_user       (nt_user),
    .blk_done      (onair_done),
    .tti_req       (rd_tti_req),
    .tti_addr      (rd_tti_addr),
    .read_set      (rd_set),
    .tti_dout      (rd_tti_dout),
    .win_req       (rd_win_req),
    .win_gnt       (rd_win_gnt),
    .win_addr      (rd_win_addr),
    .win_data      (rd_win_data)
  );

  // TTI BUFFERS
  // Memories 0 to 2 are set A and 3 to 5 set B; readout owns the set it reads and
  // collection the other, so the two never meet on one memory.
  logic [5:0] tti_read_side;
  logic [5:0] tti_en;

  for (genvar m = 0; m < 6; m++) begin : g_tti_port
    assign tti_read_side[m] = (rd_set == (m >= 3));
    assign tti_en[m]        = tti_read_side[m] ? rd_tti_req[m % 3] : col_tti_we[m % 3];
  end

  // set A in the south strip, set B in the north strip
  logic       tti_south_clk;
  logic       tti_north_clk;
  logic [5:0] tti_request;

  hstx_cg u_cg_tti_south (
    .clk         (clk),
    .enable      (|tti_request[2:0]),
    .test_enable (scan_en),
    .gclk        (tti_south_clk)
  );

  hstx_cg u_cg_tti_north (
    .clk         (clk),
    .enable      (|tti_request[5:3]),
    .test_enable (scan_en),
    .gclk        (tti_north_clk)
  );

  hstx_sram_1024x64 u_tti0 (
    .clk           (tti_south_clk),
    .rst_n         (rst_clk_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .en            (tti_en[0]),
    .we            (~tti_read_side[0]),
    .addr          (tti_read_side[0] ? rd_tti_addr : col_tti_addr[0]),
    .din           (col_tti_data[0]),
    .dout          (tti_dout[0]),
    .clock_request (tti_request[0])
  );

  hstx_sram_1024x64 u_tti1 (
    .clk           (tti_south_clk),
    .rst_n         (rst_clk_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .en            (tti_en[1]),
    .we            (~tti_read_side[1]),
    .addr          (tti_read_side[1] ? rd_tti_addr : col_tti_addr[1]),
    .din           (col_tti_data[1]),
    .dout          (tti_dout[1]),
    .clock_request (tti_request[1])
  );

  hstx_sram_1024x64 u_tti2 (
    .clk           (tti_south_clk),
    .rst_n         (rst_clk_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .en            (tti_en[2]),
    .we            (~tti_read_side[2]),
    .addr          (tti_read_side[2] ? rd_tti_addr : col_tti_addr[2]),
    .din           (col_tti_data[2]),
    .dout          (tti_dout[2]),
    .clock_request (tti_request[2])
  );

  hstx_sram_1024x64 u_tti3 (
    .clk           (tti_north_clk),
    .rst_n         (rst_clk_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .en            (tti_en[3]),
    .we            (~tti_read_side[3]),
    .addr          (tti_read_side[3] ? rd_tti_addr : col_tti_addr[0]),
    .din           (col_tti_data[0]),
    .dout          (tti_dout[3]),
    .clock_request (tti_request[3])
  );

  hstx_sram_1024x64 u_tti4 (
    .clk           (tti_north_clk),
    .rst_n         (rst_clk_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .en            (tti_en[4]),
    .we            (~tti_read_side[4]),
    .addr          (tti_read_side[4] ? rd_tti_addr : col_tti_addr[1]),
    .din           (col_tti_data[1]),
    .dout          (tti_dout[4]),
    .clock_request (tti_request[4])
  );

  hstx_sram_1024x64 u_tti5 (
    .clk           (tti_north_clk),
    .rst_n         (rst_clk_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .en            (tti_en[5]),
    .we            (~tti_read_side[5]),
    .addr          (tti_read_side[5] ? rd_tti_addr : col_tti_addr[2]),
    .din           (col_tti_data[2]),
    .dout          (tti_dout[5]),
    .clock_request (tti_request[5])
  );

  assign rd_tti_dout[0] = rd_set ? tti_dout[3] : tti_dout[0];
  assign rd_tti_dout[1] = rd_set ? tti_dout[4] : tti_dout[1];
  assign rd_tti_dout[2] = rd_set ? tti_dout[5] : tti_dout[2];

  // WINDOW MEMORY
  logic        cmb_win_req;
  logic [7:0]  cmb_win_addr;
  logic [31:0] win_dout;

  // the combiner's reads are fixed in time, so readout writes around them
  assign rd_win_gnt = rd_win_req & ~cmb_win_req;

  logic window_clk;
  logic window_request;

  hstx_cg u_cg_window (
    .clk         (clk),
    .enable      (window_request),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  hstx_sram_256x32 u_win (
    .clk           (window_clk),
    .rst_n         (rst_clk_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .en            (cmb_win_req | rd_win_req),
    .we            (~cmb_win_req),
    .addr          (cmb_win_req ? cmb_win_addr : rd_win_addr),
    .din           (rd_win_data),
    .dout          (win_dout),
    .clock_request (window_request)
  );

  // COMBINER
  hstx_cmb u_cmb (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .scan_en       (scan_en),
    .seq_valid     (seq_valid),
    .seq_phase     (seq_phase),
    .seq_chip      (seq_chip),
    .seq_subframe  (seq_subframe),
    .seq_sym       (seq_sym),
    .seq_switch    (seq_switch),
    .commit        (in_commit),
    .nt_subframe   (nt_subframe),
    .nt_car_valid  (nt_car_valid),
    .nt_scr_code   (nt_scr_code),
    .nt_gain       (nt_gain),
    .nt_user_valid (nt_user_valid),
    .nt_user       (nt_user),
    .blk_done      (onair_done),
    .win_req       (cmb_win_req),
    .win_addr      (cmb_win_addr),
    .win_dout      (win_dout),
    .ev_overrun    (ev_overrun_cmb),
    .smp_valid     (smp_valid),
    .smp_carrier   (smp_carrier),
    .smp_i         (smp_i),
    .smp_q         (smp_q)
  );

endmodule
