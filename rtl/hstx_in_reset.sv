// Reset handshake that empties both sides of the input FIFO after a reset of either clock domain.
module hstx_in_reset (
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic fab_hold,     // write pointer at zero, fab_ready low
  output logic fab_cut,      // the main side asked: drop the rest of the packet in progress
  output logic clk_hold      // read pointer at zero, parser back to a header
);

  logic fab_req_q;           // fabric side's own request
  logic clk_req_seen;        // main side's request on fab_clk, which is also the fabric side's acknowledge
  logic clk_ack_seen;        // main side's acknowledge of fab_req_q, on fab_clk
  logic clk_req_q;           // main side's own request
  logic fab_req_seen;        // fabric side's request on clk, which is also the main side's acknowledge
  logic fab_ack_seen;        // fabric side's acknowledge of clk_req_q, on clk
  logic [1:0] guard_q;
  logic clk_done_q;

  // FABRIC SIDE
  // A side in reset reads the other side's request as high. The acknowledge it then gives is true,
  // because its own pointer is held at zero.
  hstx_sync #(.RESET_VALUE(1'b1)) u_clk_req (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (clk_req_q),
    .q     (clk_req_seen)
  );

  hstx_sync u_clk_ack (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (fab_req_seen),
    .q     (clk_ack_seen)
  );

  // The request registers change only around a reset, so each side's sit behind a gate that opens on
  // their load conditions.
  logic fab_request_gclk;

  hstx_cg u_cg_fab_request (
    .clk         (fab_clk),
    .enable      (clk_ack_seen),
    .test_enable (scan_en),
    .gclk        (fab_request_gclk)
  );

  always_ff @(posedge fab_request_gclk or negedge fab_rst_n) begin
    if (!fab_rst_n)        fab_req_q <= 1'b1;
    else if (clk_ack_seen) fab_req_q <= 1'b0;
  end

  assign fab_hold = fab_req_q | clk_req_seen;
  assign fab_cut  = clk_req_seen;

  // MAIN SIDE
  hstx_sync #(.RESET_VALUE(1'b1)) u_fab_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fab_req_q),
    .q     (fab_req_seen)
  );

  hstx_sync u_fab_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clk_req_seen),
    .q     (fab_ack_seen)
  );

  // An acknowledge left high by a reset shortly before must not end this request. The fabric side
  // answers within three fab_clk cycles (37.5 ns), and after this wait the first acknowledge accepted
  // was sampled at least 47 ns after the request rose, even for the shortest rst_n.
  logic guard_load;
  logic request_load;
  logic done_load;
  logic clk_request_gclk;

  assign guard_load   = guard_q != 2'd3;
  assign request_load = (guard_q == 2'd3) && fab_ack_seen;
  assign done_load    = !clk_req_q && !fab_ack_seen;

  hstx_cg u_cg_clk_request (
    .clk         (clk),
    .enable      (guard_load | request_load | (done_load & ~clk_done_q)),
    .test_enable (scan_en),
    .gclk        (clk_request_gclk)
  );

  always_ff @(posedge clk_request_gclk or negedge rst_n) begin
    if (!rst_n)          guard_q <= 2'd0;
    else if (guard_load) guard_q <= guard_q + 2'd1;
  end

  always_ff @(posedge clk_request_gclk or negedge rst_n) begin
    if (!rst_n)            clk_req_q <= 1'b1;
    else if (request_load) clk_req_q <= 1'b0;
  end

  // reads start once the fabric side has seen the request fall, so its pointer is settled at zero
  always_ff @(posedge clk_request_gclk or negedge rst_n) begin
    if (!rst_n)         clk_done_q <= 1'b0;
    else if (done_load) clk_done_q <= 1'b1;
  end

  assign clk_hold = ~clk_done_q | fab_req_seen;

endmodule
