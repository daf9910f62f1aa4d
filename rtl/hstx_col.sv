// Bit collection, physical channel segmentation and HS-DSCH interleaving into the TTI buffers.
module hstx_col
  import hstx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              commit,
  input  logic              abort,
  input  logic              tti_set,
  input  logic              blk_valid,
  output logic              blk_ready,
  input  block_info_t       blk_info,
  input  logic [15:0]       wp_sys,
  input  logic [15:0]       wp_p1,
  input  logic [15:0]       wp_p2,
  output logic [15:0]       rp_sys,
  output logic [15:0]       rp_p1,
  output logic [15:0]       rp_p2,
  output logic              stg_req,
  output logic [8:0]        stg_addr,
  input  logic [63:0]       stg_dout,
  output logic [2:0]        tti_we,
  output logic [9:0]        tti_addr [3],
  output logic [63:0]       tti_data [3],
  output logic              build_set,
  output logic [BLOCKS-1:0] blk_done,
  output logic              build_done
);

  localparam int PAR_LANES = (LANES + 1) / 2;

  logic flush;

  assign flush = commit | abort;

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

  // BUILD SET
  logic set_en;
  logic set_clk;

  assign set_en = commit;

  hstx_cg u_cg_set (
    .clk         (unit_clk),
    .enable      (set_en),
    .test_enable (scan_en),
    .gclk        (set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) build_set <= 1'b0;
    else if (commit) build_set <= ~tti_set;
  end

  // SEQUENCER
  logic             seq_request;
  logic             go;
  logic             pat_valid;
  logic [LANES-1:0] pat_sys;
  logic             pat_phase;
  logic [3:0]       pat_take_sys;
  logic [2:0]       pat_take_p1;
  logic [2:0]       pat_take_p2;
  logic             pat_group_end;
  logic             pat_block_end;
  logic [9:0]       grp_addr;
  logic [3:0]       grp_lane;
  logic             grp_mod64;
  logic [3:0]       grp_block;
  logic             grp_block_end;
  logic             grp_last;

  hstx_col_seq u_seq (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .go            (go),
    .blk_valid     (blk_valid),
    .blk_ready     (blk_ready),
    .blk_info      (blk_info),
    .pat_valid     (pat_valid),
    .pat_sys       (pat_sys),
    .pat_phase     (pat_phase),
    .pat_take_sys  (pat_take_sys),
    .pat_take_p1   (pat_take_p1),
    .pat_take_p2   (pat_take_p2),
    .pat_group_end (pat_group_end),
    .pat_block_end (pat_block_end),
    .grp_addr      (grp_addr),
    .grp_lane      (grp_lane),
    .grp_mod64     (grp_mod64),
    .grp_block     (grp_block),
    .grp_block_end (grp_block_end),
    .grp_last      (grp_last),
    .clock_request (seq_request)
  );

  // STAGING READS
  // The systematic stream is served first because it drains fastest.
  logic       want_sys;
  logic       want_p1;
  logic       want_p2;
  logic       grant_sys;
  logic       grant_p1;
  logic       grant_p2;
  logic [8:0] addr_sys;
  logic [8:0] addr_p1;
  logic [8:0] addr_p2;
  logic [2:0] issued_q;      // parity 2, parity 1, systematic
  logic [2:0] landing_q;

  assign grant_sys = want_sys & ~flush;
  assign grant_p2  = want_p2 & ~want_sys & ~flush;
  assign grant_p1  = want_p1 & ~want_p2 & ~want_sys & ~flush;
  assign stg_req   = grant_sys | grant_p1 | grant_p2;

  always_comb begin
    if (grant_sys) stg_addr = addr_sys;
    else if (grant_p2) stg_addr = addr_p2;
    else stg_addr = addr_p1;
  end

  logic [2:0] issued_next;
  logic [2:0] landing_next;
  logic       read_en;
  logic       read_clk;

  always_comb begin
    if (flush) begin
      issued_next  = '0;
      landing_next = '0;
    end else begin
      issued_next  = {grant_p2, grant_p1, grant_sys};
      landing_next = issued_q;
    end
  end

  assign read_en = {issued_next, landing_next} != {issued_q, landing_q};

  hstx_cg u_cg_read (
    .clk         (unit_clk),
    .enable      (read_en),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_q  <= '0;
      landing_q <= '0;
    end else begin
      issued_q  <= issued_next;
      landing_q <= landing_next;
    end
  end

  // STREAMS
  logic                 ready_sys;
  logic                 ready_p1;
  logic                 ready_p2;
  logic [LANES-1:0]     sys_bits;
  logic [PAR_LANES-1:0] p1_bits;
  logic [PAR_LANES-1:0] p2_bits;
  logic [2:0]           stream_request;   // parity 2, parity 1, systematic

  assign go = pat_valid & ready_sys & ready_p1 & ready_p2;

  hstx_col_stream #(
    .BITS      (LANES),
    .TAKE_BITS (4),
    .AW        (8),
    .BASE      (9'(STG_SYS_BASE))
  ) u_sys (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .wp            (wp_sys),
    .rp            (rp_sys),
    .want          (want_sys),
    .grant         (grant_sys),
    .addr          (addr_sys),
    .land          (landing_q[0]),
    .din           (stg_dout),
    .go            (go),
    .take          (pat_take_sys),
    .block_end     (pat_block_end),
    .ready         (ready_sys),
    .bits          (sys_bits),
    .clock_request (stream_request[0])
  );

  hstx_col_stream #(
    .BITS      (PAR_LANES),
    .TAKE_BITS (3),
    .AW        (7),
    .BASE      (9'(STG_P1_BASE))
  ) u_p1 (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .wp            (wp_p1),
    .rp            (rp_p1),
    .want          (want_p1),
    .grant         (grant_p1),
    .addr          (addr_p1),
    .land          (landing_q[1]),
    .din           (stg_dout),
    .go            (go),
    .take          (pat_take_p1),
    .block_end     (pat_block_end),
    .ready         (ready_p1),
    .bits          (p1_bits),
    .clock_request (stream_request[1])
  );

  hstx_col_stream #(
    .BITS      (PAR_LANES),
    .TAKE_BITS (3),
    .AW        (7),
    .BASE      (9'(STG_P2_BASE))
  ) u_p2 (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .wp            (wp_p2),
    .rp            (rp_p2),
    .want          (want_p2),
    .grant         (grant_p2),
    .addr          (addr_p2),
    .land          (landing_q[2]),
    .din           (stg_dout),
    .go            (go),
    .take          (pat_take_p2),
    .block_end     (pat_block_end),
    .ready         (ready_p2),
    .bits          (p2_bits),
    .clock_request (stream_request[2])
  );

  // ASSEMBLY
  logic [59:0] word [3];
  logic        pack_request;

  hstx_col_pack u_pack (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .go            (go),
    .lane_sys      (pat_sys),
    .phase         (pat_phase),
    .sys_bits      (sys_bits),
    .p1_bits       (p1_bits),
    .p2_bits       (p2_bits),
    .mod64         (grp_mod64),
    .end_lane      (grp_lane),
    .word          (word),
    .clock_request (pack_request)
  );

  // TTI-BUFFER WRITES
  // The word is written in the cycle after its group's last bits reach the
  // accumulator, which does not shift before that write has been taken.
  logic write_q;
  logic write;
  logic write_next;
  logic write_en;
  logic write_clk;

  always_comb begin
    if (flush) write_next = 1'b0;
    else write_next = go & pat_group_end;
  end

  assign write_en = write_next != write_q;

  hstx_cg u_cg_write (
    .clk         (unit_clk),
    .enable      (write_en),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) write_q <= 1'b0;
    else write_q <= write_next;
  end

  assign write     = write_q & ~flush;
  assign tti_we[0] = write;
  assign tti_we[1] = write;
  assign tti_we[2] = write & grp_mod64;

  for (genvar b = 0; b < 3; b++) begin : g_word
    assign tti_addr[b] = grp_addr;
    assign tti_data[b] = {4'd0, word[b]};
  end

  // COMPLETION
  logic finish;
  logic done_clk;
  logic done_en;

  assign finish  = write & grp_block_end;
  assign done_en = commit | finish;

  hstx_cg u_cg_done (
    .clk         (unit_clk),
    .enable      (done_en),
    .test_enable (scan_en),
    .gclk        (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) blk_done <= '0;
    else if (commit) blk_done <= '0;
    else blk_done[grp_block] <= 1'b1;
  end

  logic build_done_next;
  logic build_done_en;
  logic build_done_clk;

  always_comb build_done_next = finish & grp_last;

  assign build_done_en = build_done_next != build_done;

  hstx_cg u_cg_build_done (
    .clk         (unit_clk),
    .enable      (build_done_en),
    .test_enable (scan_en),
    .gclk        (build_done_clk)
  );

  always_ff @(posedge build_done_clk or negedge rst_n) begin
    if (!rst_n) build_done <= 1'b0;
    else build_done <= build_done_next;
  end

  // UNIT CLOCK REQUEST
  assign unit_request = |{set_en, seq_request, read_en, stream_request, pack_request, write_en,
                          done_en, build_done_en};

endmodule
