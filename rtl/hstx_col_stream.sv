// One staging stream of collection: read count, three prefetched words and the bit window.
module hstx_col_stream #(
  parameter int         BITS      = 8,       // bits taken at most a cycle
  parameter int         TAKE_BITS = 4,
  parameter int         AW        = 8,       // region words, log2
  parameter logic [8:0] BASE      = 9'd0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 flush,
  input  logic [15:0]          wp,
  output logic [15:0]          rp,
  output logic                 want,        // a word is readable and the queue has room
  input  logic                 grant,
  output logic [8:0]           addr,
  input  logic                 land,        // stg_dout holds this stream's word
  input  logic [63:0]          din,
  input  logic                 go,
  input  logic [TAKE_BITS-1:0] take,
  input  logic                 block_end,
  output logic                 ready,       // the bits taken this cycle are held
  output logic [BITS-1:0]      bits,
  output logic                 clock_request
);

  logic [1:0]  count_q;     // words held
  logic [1:0]  pending_q;   // reads in flight
  logic [5:0]  offset_q;    // next bit in word 0
  logic [63:0] word0_q;
  logic [63:0] word1_q;
  logic [63:0] word2_q;

  // READS
  logic rp_clk;
  logic rp_en;

  assign want = (3'(count_q) + 3'(pending_q) < 3'd3) & (rp != wp);
  assign addr = {BASE[8:AW], rp[AW-1:0]};
  assign rp_en = grant | flush;

  hstx_cg u_cg_rp (
    .clk         (clk),
    .enable      (rp_en),
    .test_enable (scan_en),
    .gclk        (rp_clk)
  );

  always_ff @(posedge rp_clk or negedge rst_n) begin
    if (!rst_n) rp <= '0;
    else if (flush) rp <= '0;
    else rp <= rp + 16'd1;
  end

  // WINDOW
  logic [6:0] sum;
  logic       full_pop;
  logic       tail_pop;
  logic [1:0] pops;
  logic [1:0] kept;
  logic       land0;
  logic       land1;
  logic       land2;

  assign sum      = 7'(offset_q) + 7'(take);
  assign ready    = ~(((take != '0) & (count_q == 2'd0)) | ((sum > 7'd64) & (count_q < 2'd2)));
  assign full_pop = sum[6];
  assign tail_pop = block_end & (sum[5:0] != 6'd0);
  assign pops     = go ? 2'(full_pop) + 2'(tail_pop) : 2'd0;
  assign kept     = count_q - pops;
  assign land0    = land & (kept == 2'd0);
  assign land1    = land & (kept == 2'd1);
  assign land2    = land & (kept == 2'd2);

  logic [1:0] count_next;
  logic [1:0] pending_next;
  logic       count_en;
  logic       count_clk;

  always_comb begin
    if (flush) begin
      count_next   = '0;
      pending_next = '0;
    end else begin
      count_next   = kept + 2'(land);
      pending_next = pending_q + 2'(grant) - 2'(land);
    end
  end

  assign count_en = {count_next, pending_next} != {count_q, pending_q};

  hstx_cg u_cg_count (
    .clk         (clk),
    .enable      (count_en),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q   <= '0;
      pending_q <= '0;
    end else begin
      count_q   <= count_next;
      pending_q <= pending_next;
    end
  end

  // the padding after a block's last bit is dropped with its word
  logic offset_clk;
  logic offset_en;

  assign offset_en = go | flush;

  hstx_cg u_cg_offset (
    .clk         (clk),
    .enable      (offset_en),
    .test_enable (scan_en),
    .gclk        (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) offset_q <= '0;
    else if (flush | block_end) offset_q <= '0;
    else offset_q <= sum[5:0];
  end

  // QUEUE
  logic word0_clk;
  logic word1_clk;
  logic word2_clk;
  logic word0_en;
  logic word1_en;
  logic word2_en;

  assign word0_en = (pops != 2'd0) | land0;
  assign word1_en = (pops != 2'd0) | land1;
  assign word2_en = land2;

  hstx_cg u_cg_word0 (
    .clk         (clk),
    .enable      (word0_en),
    .test_enable (scan_en),
    .gclk        (word0_clk)
  );

  hstx_cg u_cg_word1 (
    .clk         (clk),
    .enable      (word1_en),
    .test_enable (scan_en),
    .gclk        (word1_clk)
  );

  hstx_cg u_cg_word2 (
    .clk         (clk),
    .enable      (word2_en),
    .test_enable (scan_en),
    .gclk        (word2_clk)
  );

  always_ff @(posedge word0_clk or negedge rst_n) begin
    if (!rst_n) word0_q <= '0;
    else if (land0) word0_q <= din;
    else if (pops == 2'd1) word0_q <= word1_q;
    else word0_q <= word2_q;
  end

  always_ff @(posedge word1_clk or negedge rst_n) begin
    if (!rst_n) word1_q <= '0;
    else if (land1) word1_q <= din;
    else word1_q <= word2_q;
  end

  always_ff @(posedge word2_clk or negedge rst_n) begin
    if (!rst_n) word2_q <= '0;
    else word2_q <= din;
  end

  assign clock_request = |{rp_en, count_en, offset_en, word0_en, word1_en, word2_en};

  // EXTRACTION
  logic [63+BITS-1:0] window;
  logic [63+BITS-1:0] shifted;

  assign window  = {word1_q[BITS-2:0], word0_q};
  assign shifted = window >> offset_q;
  assign bits    = shifted[BITS-1:0];

  // CHECKS
  a_ready : assert property (@(posedge clk) disable iff (!rst_n)
    go |-> ready);
  a_room : assert property (@(posedge clk) disable iff (!rst_n)
    3'(count_q) + 3'(pending_q) <= 3'd3);
  a_pops : assert property (@(posedge clk) disable iff (!rst_n)
    pops <= count_q);
  a_order : assert property (@(posedge clk) disable iff (!rst_n || flush)
    wp - rp < 16'h8000);

endmodule
