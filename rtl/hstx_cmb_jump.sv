// Jump-ahead of the four carriers' x scrambling generators to the next TTI's first chip.
module hstx_cmb_jump
  import hstx_pkg::*;
(
  input  logic                    clk,
  input  logic [CARRIERS-1:0]     car_clk,    // first-level clock of each carrier
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [CARRIERS-1:0]     car_valid,
  input  logic [CARRIERS*13-1:0]  code,
  input  logic [2:0]              subframe,
  output logic [CARRIERS*18-1:0]  jump_x,     // x at the TTI's first chip
  output logic [CARRIERS*18-1:0]  frame_x,    // x at frame chip 0
  output logic [CARRIERS-1:0]     done,

  // OR of the gate enables on clk and on each carrier's clock
  output logic                    clock_request,
  output logic [CARRIERS-1:0]     car_request
);

  localparam logic [17:0] X_FIRST = 18'h00001;

  // The x steps of the jump commute, so every carrier first takes the common
  // 5,120 + 7,680 m steps together and then its own n steps, during which the
  // frame-start copy steps alongside from the initial state. A carrier still
  // takes n + 5,120 + 7,680 m steps, one a cycle, and is done the cycle after.
  typedef enum logic [1:0] {
    IDLE,
    SPAN,
    CODE
  } stage_t;

  stage_t              stage;
  logic [15:0]         count;
  logic [CARRIERS-1:0] run;
  logic [15:0]         span_last;
  logic                begin_now;
  logic                span_end;
  logic [CARRIERS-1:0] hit;

  // last count of the common steps, 5,120 + 7,680 m - 1
  always_comb begin
    case (subframe)
      3'd0:    span_last = 16'd5119;
      3'd1:    span_last = 16'd12799;
      3'd2:    span_last = 16'd20479;
      3'd3:    span_last = 16'd28159;
      default: span_last = 16'd35839;
    endcase
  end

  assign begin_now = start & (|car_valid);
  assign span_end  = (stage == SPAN) & (count == span_last);

  for (genvar c = 0; c < CARRIERS; c++) begin : g_hit
    assign hit[c] = (stage == CODE) & (count[12:0] == code[13*c +: 13]);
  end

  // CONTROL
  logic control_gclk;

  assign clock_request = start | (stage != IDLE);

  hstx_cg u_cg_control (
    .clk         (clk),
    .enable      (clock_request),
    .test_enable (scan_en),
    .gclk        (control_gclk)
  );

  always_ff @(posedge control_gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= IDLE;
      count <= '0;
      run   <= '0;
      done  <= '0;
    end else if (start) begin
      stage <= begin_now ? SPAN : IDLE;
      count <= '0;
      run   <= car_valid;
      done  <= '0;
    end else begin
      if (span_end)
        stage <= CODE;
      else if ((stage == CODE) & ((run & ~hit) == '0))
        stage <= IDLE;
      count <= span_end ? 16'd0 : count + 16'd1;
      run   <= run & ~hit;
      done  <= done | (run & hit);
    end
  end

  // GENERATORS
  for (genvar c = 0; c < CARRIERS; c++) begin : g_car
    logic        step_code;
    logic        jump_enable;
    logic        frame_enable;
    logic        jump_gclk;
    logic        frame_gclk;
    logic [17:0] jump_q;
    logic [17:0] frame_q;

    assign step_code    = run[c] & (stage == CODE) & ~hit[c];
    assign jump_enable  = (begin_now & car_valid[c]) | (run[c] & (stage == SPAN)) | step_code;
    assign frame_enable = (begin_now & car_valid[c]) | step_code;

    assign car_request[c] = jump_enable | frame_enable;

    hstx_cg u_cg_jump (
      .clk         (car_clk[c]),
      .enable      (jump_enable),
      .test_enable (scan_en),
      .gclk        (jump_gclk)
    );

    always_ff @(posedge jump_gclk or negedge rst_n) begin
      if (!rst_n)     jump_q <= '0;
      else if (start) jump_q <= X_FIRST;
      else            jump_q <= {jump_q[0] ^ jump_q[7], jump_q[17:1]};
    end

    hstx_cg u_cg_frame (
      .clk         (car_clk[c]),
      .enable      (frame_enable),
      .test_enable (scan_en),
      .gclk        (frame_gclk)
    );

    always_ff @(posedge frame_gclk or negedge rst_n) begin
      if (!rst_n)     frame_q <= '0;
      else if (start) frame_q <= X_FIRST;
      else            frame_q <= {frame_q[0] ^ frame_q[7], frame_q[17:1]};
    end

    assign jump_x[18*c +: 18]  = jump_q;
    assign frame_x[18*c +: 18] = frame_q;
  end

endmodule
