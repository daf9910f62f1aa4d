// Packet parser on the main clock: acceptance, descriptor checks, table writes and burst forwarding.
module hstx_in_parse
  import hstx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     restart,

  // FIFO head
  input  logic                     head_valid,
  input  logic [64:0]              head,
  output logic                     head_pop,

  // timing and build
  input  logic                     seq_valid,
  input  logic [2:0]               seq_subframe,
  input  logic                     seq_accept,
  input  logic                     seq_late,
  input  logic                     seq_clear,
  input  logic                     build_open,

  // table
  input  logic [2:0]               nt_subframe,
  input  logic                     nt_committed,
  input  logic [CARRIERS-1:0]      nt_car_valid,
  input  logic [BLOCKS-1:0]        nt_user_valid,
  input  user_desc_t [BLOCKS-1:0]  nt_user,
  output logic [CARRIERS-1:0]      code_load,
  output logic [3*CARRIERS-1:0]    gain_load,
  output logic [BLOCKS-1:0]        user_load,
  output logic                     commit_load,

  // flag events
  output logic                     ev_overrun,
  output logic                     ev_malformed,
  output logic                     ev_dropped,
  output logic [3:0]               flag_clear,

  // coded-bit words
  output logic                     raw_valid,
  input  logic                     raw_ready,
  output logic                     raw_first,
  output logic [1:0]               raw_carrier,
  output logic [1:0]               raw_user,
  output logic [1:0]               raw_stream,
  output logic [9:0]               raw_word,
  output logic                     clock_request
);

  localparam logic [15:0] STREAM_MAX = 16'(NMAX);

  typedef enum logic [1:0] {
    SKIP,
    CARRIER_WORDS,
    USER_WORD,
    BURST_WORDS
  } mode_t;

  mode_t      mode_q;
  logic [1:0] part_q;        // gain word, or user check step

  // HEADER FIELDS
  logic       is_header;
  logic       is_payload;
  logic [3:0] pkt_type;
  logic [7:0] pkt_length;
  logic [2:0] pkt_subframe;
  logic [1:0] pkt_carrier;
  logic [1:0] pkt_user;
  logic [1:0] pkt_stream;
  logic [9:0] pkt_start;

  assign is_header    = head_valid & head[64];
  assign is_payload   = head_valid & ~head[64];
  assign pkt_type     = head[63:60];
  assign pkt_length   = head[59:52];
  assign pkt_subframe = head[51:49];
  assign pkt_carrier  = head[48:47];
  assign pkt_user     = head[46:45];
  assign pkt_stream   = head[44:43];
  assign pkt_start    = head[42:33];

  logic type_carrier;
  logic type_user;
  logic type_commit;
  logic type_burst;
  logic type_clear;
  logic type_timed;

  assign type_carrier = (pkt_type == PKT_CARRIER);
  assign type_user    = (pkt_type == PKT_USER);
  assign type_commit  = (pkt_type == PKT_COMMIT);
  assign type_burst   = (pkt_type == PKT_BURST);
  assign type_clear   = (pkt_type == PKT_CLEAR);
  assign type_timed   = type_carrier | type_user | type_commit | type_burst;

  // ACCEPTANCE
  logic [2:0] next_tti;
  logic [2:0] after_tti;
  logic       window;
  logic       for_next;
  logic       for_after;
  logic       in_window;
  logic       must_wait;
  logic       too_late;

  // the table is checked as it stands, so headers wait through the cycle that clears it
  assign window    = seq_accept & ~seq_clear;
  assign next_tti  = (seq_subframe == 3'd4) ? 3'd0 : seq_subframe + 3'd1;
  assign after_tti = (seq_subframe >= 3'd3) ? seq_subframe - 3'd3 : seq_subframe + 3'd2;
  assign for_next  = (pkt_subframe == next_tti);
  assign for_after = (pkt_subframe == after_tti);
  assign in_window = seq_valid & for_next & window;
  assign must_wait = seq_valid & (for_after | (for_next & ~window & ~seq_late));
  assign too_late  = seq_valid & ~in_window & ~must_wait;

  logic hdr_wait;
  logic hdr_take;
  logic hdr_late;

  assign hdr_wait = is_header & type_timed & must_wait;
  assign hdr_take = is_header & ((type_timed & in_window) | type_clear);
  assign hdr_late = is_header & type_timed & too_late;

  // HEADER CHECKS
  logic [3:0] block;
  logic       carrier_ok;
  logic       user_ok;
  logic       commit_ok;
  logic       clear_ok;
  logic       stream_ok;
  logic       build_ok;

  assign block      = {pkt_carrier, pkt_user};
  assign carrier_ok = (pkt_length == 8'd3) & ~nt_committed & ~nt_car_valid[pkt_carrier];
  assign user_ok    = (pkt_length == 8'd1) & ~nt_committed & nt_car_valid[pkt_carrier] & ~nt_user_valid[block];
  assign commit_ok  = (pkt_length == 8'd0) & ~nt_committed;
  assign clear_ok   = (pkt_length == 8'd0);
  assign stream_ok  = (pkt_stream != 2'd3);
  assign build_ok   = build_open & (pkt_subframe == nt_subframe);

  logic start_carrier;
  logic start_user;
  logic start_burst;
  logic hdr_bad;

  assign start_carrier = hdr_take & type_carrier & carrier_ok;
  assign start_user    = hdr_take & type_user & user_ok;
  assign start_burst   = hdr_take & type_burst & stream_ok & build_ok;
  assign commit_load   = hdr_take & type_commit & commit_ok;
  assign flag_clear    = (hdr_take & type_clear & clear_ok) ? head[3:0] : 4'd0;

  assign hdr_bad = (hdr_take & ((type_carrier & ~carrier_ok) |
                                (type_user & ~user_ok) |
                                (type_commit & ~commit_ok) |
                                (type_clear & ~clear_ok) |
                                (type_burst & ~stream_ok)))
                 | (is_header & seq_valid & ~type_timed & ~type_clear);

  // PAYLOAD WORDS
  logic in_descriptor;
  logic abandon;
  logic carrier_word;
  logic user_check;
  logic user_final;
  logic burst_word;
  logic skip_word;
  logic user_pass;

  // a descriptor still arriving when the window closes is cut off, so the frozen table never changes
  assign in_descriptor = (mode_q == CARRIER_WORDS) | (mode_q == USER_WORD);
  assign abandon       = in_descriptor & ~seq_accept;
  assign carrier_word  = is_payload & (mode_q == CARRIER_WORDS) & seq_accept;
  assign user_check    = is_payload & (mode_q == USER_WORD) & seq_accept & ~part_q[0];
  assign user_final    = is_payload & (mode_q == USER_WORD) & seq_accept & part_q[0];
  assign burst_word    = is_payload & (mode_q == BURST_WORDS);
  assign skip_word     = is_payload & (mode_q == SKIP);

  assign head_pop = (is_header & ~hdr_wait) | skip_word | carrier_word | user_final | (burst_word & raw_ready);

  // MODE
  logic mode_en;
  logic mode_gclk;

  assign mode_en = restart | (is_header & ~hdr_wait) | abandon | carrier_word | user_check | user_final;

  hstx_cg u_cg_mode (
    .clk         (clk),
    .enable      (mode_en),
    .test_enable (scan_en),
    .gclk        (mode_gclk)
  );

  always_ff @(posedge mode_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= SKIP;
      part_q <= 2'd0;
    end else if (restart) begin
      mode_q <= SKIP;
      part_q <= 2'd0;
    end else if (is_header && !hdr_wait) begin
      part_q <= 2'd0;
      if (start_carrier)    mode_q <= CARRIER_WORDS;
      else if (start_user)  mode_q <= USER_WORD;
      else if (start_burst) mode_q <= BURST_WORDS;
      else                  mode_q <= SKIP;
    end else if (abandon) begin
      mode_q <= SKIP;
    end else if (carrier_word) begin
      part_q <= part_q + 2'd1;
      if (part_q == 2'd2) mode_q <= SKIP;
    end else if (user_check) begin
      part_q <= 2'd1;
    end else if (user_final) begin
      mode_q <= SKIP;
    end
  end

  // PACKET TAG
  logic       tag_en;
  logic       tag_gclk;
  logic [1:0] tag_carrier_q;
  logic [1:0] tag_user_q;
  logic [1:0] tag_stream_q;

  assign tag_en = start_carrier | start_user | start_burst;

  hstx_cg u_cg_tag (
    .clk         (clk),
    .enable      (tag_en),
    .test_enable (scan_en),
    .gclk        (tag_gclk)
  );

  always_ff @(posedge tag_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag_carrier_q <= 2'd0;
      tag_user_q    <= 2'd0;
      tag_stream_q  <= 2'd0;
    end else begin
      tag_carrier_q <= pkt_carrier;
      tag_user_q    <= pkt_user;
      tag_stream_q  <= pkt_stream;
    end
  end

  // TABLE WRITES
  assign code_load = start_carrier ? CARRIERS'(1) << pkt_carrier : '0;
  assign gain_load = carrier_word ? (3*CARRIERS)'(1) << (3 * tag_carrier_q + part_q) : '0;
  assign user_load = (user_final & user_pass) ? BLOCKS'(1) << {tag_carrier_q, tag_user_q} : '0;

  // USER CHECKS
  // The check is split over two cycles while the word stays at the head: ranges, slots and overlap
  // first, then the three stream lengths against Ndata / 64 (30 P or 45 P).
  user_desc_t desc;
  logic       range_bad;
  logic [4:0] slot_end;
  logic       slot_bad;
  logic [3:0] overlap;
  logic [9:0] least;

  assign desc      = head[60:0];
  assign range_bad = (desc.nsys == 16'd0) | (desc.nsys > STREAM_MAX)
                   | (desc.np1 == 16'd0) | (desc.np1 > STREAM_MAX)
                   | (desc.np2 == 16'd0) | (desc.np2 > STREAM_MAX);
  assign slot_end  = {1'b0, desc.first} + {1'b0, desc.count};
  assign slot_bad  = (desc.count == 4'd0) | (slot_end > 5'd15);

  for (genvar u = 0; u < USERS; u++) begin : g_overlap
    user_desc_t other;
    logic [4:0] other_end;

    assign other      = nt_user[{tag_carrier_q, 2'(u)}];
    assign other_end  = {1'b0, other.first} + {1'b0, other.count};
    assign overlap[u] = nt_user_valid[{tag_carrier_q, 2'(u)}]
                      & ({1'b0, desc.first} < other_end)
                      & ({1'b0, other.first} < slot_end);
  end

  assign least = desc.mod64 ? 10'(desc.count) * 10'd45 : 10'(desc.count) * 10'd30;

  logic       check_gclk;
  logic       bad_q;
  logic [9:0] least_q;

  hstx_cg u_cg_check (
    .clk         (clk),
    .enable      (user_check),
    .test_enable (scan_en),
    .gclk        (check_gclk)
  );

  always_ff @(posedge check_gclk or negedge rst_n) begin
    if (!rst_n) begin
      bad_q   <= 1'b0;
      least_q <= 10'd0;
    end else begin
      bad_q   <= range_bad | slot_bad | (|overlap);
      least_q <= least;
    end
  end

  assign user_pass = ~bad_q
                   & (desc.nsys >= 16'(least_q))
                   & (desc.np1 >= 16'(least_q))
                   & (desc.np2 >= 16'(least_q));

  // FLAG EVENTS
  assign ev_overrun   = (hdr_late & ~type_burst) | abandon;
  assign ev_malformed = hdr_bad | (user_final & ~user_pass);
  assign ev_dropped   = (hdr_late & type_burst) | (hdr_take & type_burst & stream_ok & ~build_ok);

  // BURST WORDS
  logic       word_en;
  logic       word_gclk;
  logic [9:0] word_q;
  logic       first_q;

  assign word_en = start_burst | (burst_word & raw_ready);

  hstx_cg u_cg_word (
    .clk         (clk),
    .enable      (word_en),
    .test_enable (scan_en),
    .gclk        (word_gclk)
  );

  always_ff @(posedge word_gclk or negedge rst_n) begin
    if (!rst_n) word_q <= 10'd0;
    else        word_q <= start_burst ? pkt_start : word_q + 10'd1;
  end

  // loaded on the word count's own condition, so it shares that gate
  always_ff @(posedge word_gclk or negedge rst_n) begin
    if (!rst_n)                        first_q <= 1'b0;
    else if (start_burst)              first_q <= 1'b1;
    else if (burst_word && raw_ready)  first_q <= 1'b0;
  end

  assign raw_valid   = burst_word;
  assign raw_first   = first_q;
  assign raw_carrier = tag_carrier_q;
  assign raw_user    = tag_user_q;
  assign raw_stream  = tag_stream_q;
  assign raw_word    = word_q;

  assign clock_request = |{mode_en, tag_en, user_check, word_en};

  // CHECKS
  one_load: assert property (@(posedge clk) disable iff (!rst_n) $onehot0({code_load, gain_load, user_load}));

endmodule
