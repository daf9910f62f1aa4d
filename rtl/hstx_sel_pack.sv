// Packing of the selected bits into staging words, one packing register and write count a stream.
module hstx_sel_pack
  import hstx_pkg::*;
#(
  parameter int W  = 32,
  parameter int QW = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,           // commit or abort
  input  logic              load,            // a block's selection starts
  input  logic [2:0][15:0]  nt,              // Nt of the new block
  input  logic              advance,

  input  logic              in_valid,
  input  logic [1:0]        in_stream,
  input  logic [W-1:0]      in_bits,
  input  logic [QW-1:0]     in_count,

  output logic [2:0]        done,            // the stream has delivered its Nt bits
  output logic              full,            // no room for a write
  output logic              busy,

  output logic              stg_req,
  input  logic              stg_gnt,
  output logic [8:0]        stg_addr,
  output logic [63:0]       stg_data,
  output logic [2:0][15:0]  wp,
  input  logic [2:0][15:0]  rp,
  output logic              clock_request
);

  // INPUT REGISTER
  logic          p_valid;
  logic [1:0]    p_stream;
  logic [W-1:0]  p_bits;
  logic [QW-1:0] p_count;
  logic          p_en;
  logic          p_clk;

  assign p_en = advance & in_valid;

  hstx_cg u_cg_in (
    .clk         (clk),
    .enable      (p_en),
    .test_enable (scan_en),
    .gclk        (p_clk)
  );

  always_ff @(posedge p_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_stream <= '0;
      p_bits   <= '0;
      p_count  <= '0;
    end else begin
      p_stream <= in_stream;
      p_bits   <= in_bits;
      p_count  <= in_count;
    end
  end

  logic p_valid_next;
  logic p_valid_en;
  logic p_valid_clk;

  always_comb begin
    if (clear)        p_valid_next = 1'b0;
    else if (advance) p_valid_next = in_valid;
    else              p_valid_next = p_valid;
  end

  assign p_valid_en = p_valid_next != p_valid;

  hstx_cg u_cg_valid (
    .clk         (clk),
    .enable      (p_valid_en),
    .test_enable (scan_en),
    .gclk        (p_valid_clk)
  );

  always_ff @(posedge p_valid_clk or negedge rst_n) begin
    if (!rst_n) p_valid <= 1'b0;
    else        p_valid <= p_valid_next;
  end

  // MERGE
  logic [2:0][15:0] rem;
  logic [2:0][5:0]  fill;
  logic [2:0][63:0] pack;
  logic [2:0]       pend;

  logic              take;
  logic [15:0]       cur_rem;
  logic [QW-1:0]     n;
  logic [W-1:0]      kept;
  logic [6:0]        sum;
  logic [W+63:0]     merged;
  logic              fin;
  logic              word_out;
  logic [63:0]       word;
  logic [63:0]       next_pack;
  logic [5:0]        next_fill;
  logic              next_pend;

  assign take    = advance & p_valid;
  assign cur_rem = rem[p_stream];
  assign n       = (16'(p_count) < cur_rem) ? p_count : QW'(cur_rem);
  assign sum     = 7'(fill[p_stream]) + 7'(n);
  assign fin     = (cur_rem != 16'd0) & (cur_rem == 16'(n));

  always_comb begin
    for (int k = 0; k < W; k++) begin
      kept[k] = p_bits[k] & (k < n);
    end
  end

  assign merged = (W+64)'(pack[p_stream]) | ((W+64)'(kept) << fill[p_stream]);

  // a stream that ends past a word boundary leaves its last part for a later write
  always_comb begin
    word_out  = 1'b0;
    word      = merged[63:0];
    next_pack = merged[63:0];
    next_fill = sum[5:0];
    next_pend = 1'b0;
    if (sum >= 7'd64) begin
      word_out  = 1'b1;
      next_pack = 64'(merged >> 64);
      next_fill = 6'(sum - 7'd64);
      next_pend = fin & (sum != 7'd64);
    end else if (fin & (sum != 7'd0)) begin
      word_out  = 1'b1;
      next_pack = '0;
      next_fill = '0;
    end
  end

  // pending last words go out in cycles without a word of their own
  logic       flush_any;
  logic [1:0] flush_stream;
  logic       flushing;

  always_comb begin
    flush_any    = |pend;
    flush_stream = pend[0] ? 2'd0 : (pend[1] ? 2'd1 : 2'd2);
  end

  assign flushing = flush_any & ~full & ~(take & word_out);

  // STREAM STATE
  logic [2:0] stream_request;

  for (genvar x = 0; x < 3; x++) begin : g_stream
    logic st_en;
    logic st_clk;
    logic st_take;
    logic st_flush;

    assign st_take  = take & (p_stream == 2'(x));
    assign st_flush = flushing & (flush_stream == 2'(x));
    assign st_en    = clear | load | st_take | st_flush;
    assign stream_request[x] = st_en;

    hstx_cg u_cg_stream (
      .clk         (clk),
      .enable      (st_en),
      .test_enable (scan_en),
      .gclk        (st_clk)
    );

    logic [15:0] rem_q;
    logic        done_q;
    logic [5:0]  fill_q;
    logic [63:0] pack_q;
    logic        pend_q;

    always_ff @(posedge st_clk or negedge rst_n) begin
      if (!rst_n) begin
        rem_q  <= '0;
        done_q <= 1'b1;
        fill_q <= '0;
        pack_q <= '0;
        pend_q <= 1'b0;
      end else if (clear) begin
        rem_q  <= '0;
        done_q <= 1'b1;
        fill_q <= '0;
        pack_q <= '0;
        pend_q <= 1'b0;
      end else if (load) begin
        rem_q  <= nt[x];
        done_q <= (nt[x] == 16'd0);
      end else if (st_flush) begin
        fill_q <= '0;
        pack_q <= '0;
        pend_q <= 1'b0;
      end else begin
        rem_q  <= cur_rem - 16'(n);
        done_q <= done_q | fin;
        fill_q <= next_fill;
        pack_q <= next_pack;
        pend_q <= next_pend;
      end
    end

    assign rem[x]  = rem_q;
    assign done[x] = done_q;
    assign fill[x] = fill_q;
    assign pack[x] = pack_q;
    assign pend[x] = pend_q;
  end

  // WRITE QUEUE
  logic              push;
  logic [1:0]        push_stream;
  logic [63:0]       push_data;
  logic              pop;
  logic [1:0]        count;
  logic [1:0][1:0]   q_stream;
  logic [1:0][63:0]  q_data;
  logic              q_head;
  logic              q_tail;
  logic [1:0]        entry_request;

  assign push        = (take & word_out) | flushing;
  assign push_stream = (take & word_out) ? p_stream : flush_stream;
  assign push_data   = (take & word_out) ? word : pack[flush_stream];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic en;
    logic e_clk;

    assign en = push & (q_tail == 1'(e));
    assign entry_request[e] = en;

    hstx_cg u_cg_entry (
      .clk         (clk),
      .enable      (en),
      .test_enable (scan_en),
      .gclk        (e_clk)
    );

    logic [1:0]  stream_q;
    logic [63:0] data_q;

    always_ff @(posedge e_clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_q <= '0;
        data_q   <= '0;
      end else begin
        stream_q <= push_stream;
        data_q   <= push_data;
      end
    end

    assign q_stream[e] = stream_q;
    assign q_data[e]   = data_q;
  end

  logic [1:0] count_next;
  logic       q_head_next;
  logic       q_tail_next;
  logic       queue_en;
  logic       queue_clk;

  always_comb begin
    if (clear) begin
      count_next  = '0;
      q_head_next = 1'b0;
      q_tail_next = 1'b0;
    end else begin
      count_next  = count + 2'(push) - 2'(pop);
      q_head_next = q_head ^ pop;
      q_tail_next = q_tail ^ push;
    end
  end

  assign queue_en = {count_next, q_head_next, q_tail_next} != {count, q_head, q_tail};

  hstx_cg u_cg_queue (
    .clk         (clk),
    .enable      (queue_en),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      count  <= '0;
      q_head <= 1'b0;
      q_tail <= 1'b0;
    end else begin
      count  <= count_next;
      q_head <= q_head_next;
      q_tail <= q_tail_next;
    end
  end

  assign full = (count == 2'd2);

  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n) push |-> (count != 2'd2) || pop);
  assign busy = p_valid | flush_any;

  // STAGING PORT
  logic [1:0]  head_stream;
  logic [15:0] head_wp;
  logic [15:0] held;
  logic        room;

  assign head_stream = q_stream[q_head];
  assign head_wp     = wp[head_stream];
  assign held        = head_wp - rp[head_stream];

  always_comb begin
    case (head_stream)
      2'd0:    room = held < 16'(STG_SYS_SIZE);
      2'd1:    room = held < 16'(STG_P1_SIZE);
      default: room = held < 16'(STG_P2_SIZE);
    endcase
  end

  always_comb begin
    case (head_stream)
      2'd0:    stg_addr = 9'(STG_SYS_BASE) + 9'(head_wp & 16'(STG_SYS_SIZE - 1));
      2'd1:    stg_addr = 9'(STG_P1_BASE) + 9'(head_wp & 16'(STG_P1_SIZE - 1));
      default: stg_addr = 9'(STG_P2_BASE) + 9'(head_wp & 16'(STG_P2_SIZE - 1));
    endcase
  end

  assign stg_req  = (count != 2'd0) & room;
  assign stg_data = q_data[q_head];
  assign pop      = stg_req & stg_gnt;

  // WRITE COUNTS
  logic [2:0] wp_request;

  for (genvar x = 0; x < 3; x++) begin : g_wp
    logic wp_en;
    logic wp_clk;

    assign wp_en = clear | (pop & (head_stream == 2'(x)));
    assign wp_request[x] = wp_en;

    hstx_cg u_cg_wp (
      .clk         (clk),
      .enable      (wp_en),
      .test_enable (scan_en),
      .gclk        (wp_clk)
    );

    logic [15:0] wp_q;

    always_ff @(posedge wp_clk or negedge rst_n) begin
      if (!rst_n)     wp_q <= '0;
      else if (clear) wp_q <= '0;
      else            wp_q <= wp_q + 16'd1;
    end

    assign wp[x] = wp_q;
  end

  assign clock_request = |{p_en, p_valid_en, stream_request, entry_request, queue_en, wp_request};

endmodule
