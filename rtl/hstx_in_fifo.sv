// Sixteen-word asynchronous FIFO from the fabric clock to the main clock, with a registered head word.
module hstx_in_fifo (
  input  logic        fab_clk,          // raw, for the synchronizers
  input  logic        fab_rst_n,
  input  logic        clk,              // raw, for the synchronizers
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fab_unit_clk,     // fab_clk after the unit gate
  input  logic        unit_clk,         // clk after the unit gate
  output logic        fab_clock_request,
  output logic        clock_request,

  // write side, fab_clk
  input  logic        wr_flush,    // write pointer back to zero
  input  logic        wr_en,
  input  logic [64:0] wr_data,
  output logic        wr_full,

  // read side, clk
  input  logic        rd_flush,    // read pointer back to zero, head dropped
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic [64:0] rd_data
);

  localparam int DEPTH = 16;

  logic [4:0] wr_bin_q;
  logic [4:0] wr_gray_q;
  logic [4:0] wr_bin_next;
  logic [4:0] wr_gray_sync;
  logic [4:0] rd_bin_q;
  logic [4:0] rd_gray_q;
  logic [4:0] rd_bin_next;
  logic [4:0] rd_gray_sync;
  logic [64:0] mem [DEPTH];

  // WRITE POINTER
  logic wr_ptr_en;
  logic wr_ptr_gclk;

  assign wr_bin_next = wr_bin_q + 5'd1;
  assign wr_ptr_en   = wr_flush | wr_en;

  hstx_cg u_cg_wr (
    .clk         (fab_unit_clk),
    .enable      (wr_ptr_en),
    .test_enable (scan_en),
    .gclk        (wr_ptr_gclk)
  );

  always_ff @(posedge wr_ptr_gclk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_flush) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_en) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // a whole lap ahead of the read pointer
  assign wr_full = (wr_gray_q == {~rd_gray_sync[4:3], rd_gray_sync[2:0]});

  // STORAGE
  logic [DEPTH-1:0] entry_en;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_gclk;
    logic [64:0] entry_q;

    assign entry_en[i] = wr_en & (wr_bin_q[3:0] == i);

    hstx_cg u_cg (
      .clk         (fab_unit_clk),
      .enable      (entry_en[i]),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk or negedge fab_rst_n) begin
      if (!fab_rst_n) entry_q <= '0;
      else            entry_q <= wr_data;
    end

    assign mem[i] = entry_q;
  end

  // POINTER CROSSINGS
  for (genvar b = 0; b < 5; b++) begin : g_sync
    hstx_sync u_wr_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray_q[b]),
      .q     (wr_gray_sync[b])
    );

    hstx_sync u_rd_sync (
      .clk   (fab_clk),
      .rst_n (fab_rst_n),
      .d     (rd_gray_q[b]),
      .q     (rd_gray_sync[b])
    );
  end

  // READ POINTER AND HEAD
  logic empty;
  logic load;
  logic head_gclk;
  logic valid_q;
  logic [64:0] head_q;
  logic rd_ptr_en;
  logic rd_ptr_gclk;

  assign empty       = (rd_gray_q == wr_gray_sync);
  assign load        = (~valid_q | rd_pop) & ~empty & ~rd_flush;
  assign rd_bin_next = rd_bin_q + 5'd1;

  // valid_q can fall only on a pop
  assign rd_ptr_en = rd_flush | load | rd_pop;

  hstx_cg u_cg_rd (
    .clk         (unit_clk),
    .enable      (rd_ptr_en),
    .test_enable (scan_en),
    .gclk        (rd_ptr_gclk)
  );

  always_ff @(posedge rd_ptr_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
      valid_q   <= 1'b0;
    end else if (rd_flush) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
      valid_q   <= 1'b0;
    end else begin
      if (load) begin
        rd_bin_q  <= rd_bin_next;
        rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
      end
      valid_q <= load | (valid_q & ~rd_pop);
    end
  end

  // the entry is read only once the synchronized write pointer has passed it
  hstx_cg u_cg_head (
    .clk         (unit_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (head_gclk)
  );

  always_ff @(posedge head_gclk or negedge rst_n) begin
    if (!rst_n) head_q <= '0;
    else        head_q <= mem[rd_bin_q[3:0]];
  end

  assign rd_valid = valid_q;
  assign rd_data  = head_q;

  assign fab_clock_request = |{wr_ptr_en, entry_en};
  assign clock_request     = |{rd_ptr_en, load};

  // CHECKS
  write_when_full: assert property (@(posedge fab_clk) disable iff (!fab_rst_n) wr_en |-> !wr_full);
  pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n) rd_pop |-> valid_q);

endmodule
