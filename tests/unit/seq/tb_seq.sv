`timescale 1ns / 1ps

module tb_seq;
  import hstx_pkg::*;

  localparam longint FRAME_CYCLES = FRAME_CHIPS * CHIP_CYCLES;
  localparam longint FIRST_TTI    = TTI_FIRST_CHIP * CHIP_CYCLES;
  localparam longint TTI_CYCLES   = TTI_CHIPS * CHIP_CYCLES;
  localparam int     SWITCH_CHIP  = TTI_CHIPS - LEAD_CHIPS;

  logic       clk      = 1'b0;
  logic       rst_n    = 1'b0;
  logic       tm_frame = 1'b0;
  logic       tm_tti   = 1'b0;
  logic       valid;
  logic [4:0] phase;
  logic [15:0] chip;
  logic [2:0] subframe;
  logic [8:0] sym;
  logic       tti_set;
  logic       tti_start;
  logic       switch_now;
  logic       clear_now;
  logic       accept;
  logic       late;
  logic       sym_start;
  logic       strobe_err;

  hstx_seq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .tm_frame   (tm_frame),
    .tm_tti     (tm_tti),
    .valid      (valid),
    .phase      (phase),
    .chip       (chip),
    .subframe   (subframe),
    .sym        (sym),
    .tti_set    (tti_set),
    .tti_start  (tti_start),
    .switch_now (switch_now),
    .clear_now  (clear_now),
    .accept     (accept),
    .late       (late),
    .sym_start  (sym_start),
    .strobe_err (strobe_err)
  );

  always #4.65 clk = ~clk;

  // TIMING
  longint cyc        = 0;          // rising edges so far
  longint t0         = -1;         // edge at which tm_frame is sampled high
  longint extra_tti  = -1;
  longint skip_frame = -1;
  longint checked    = 0;
  int     errors     = 0;

  always @(posedge clk) cyc <= cyc + 1;

  function automatic bit frame_due(longint e);
    return t0 >= 0 && e >= t0 && (e - t0) % FRAME_CYCLES == 0;
  endfunction

  function automatic bit tti_due(longint e);
    longint offset;
    if (t0 < 0 || e < t0) return 1'b0;
    offset = (e - t0) % FRAME_CYCLES;
    return offset >= FIRST_TTI && (offset - FIRST_TTI) % TTI_CYCLES == 0;
  endfunction

  function automatic bit frame_sent(longint e);
    return frame_due(e) && e != skip_frame;
  endfunction

  function automatic bit tti_sent(longint e);
    return tti_due(e) || e == extra_tti;
  endfunction

  // TTI-relative chip of carrier 0 in cycle t0 + k
  function automatic int tti_chip(longint k);
    longint frame_chip = (k / CHIP_CYCLES) % FRAME_CHIPS;
    return int'((frame_chip + FRAME_CHIPS - TTI_FIRST_CHIP) % TTI_CHIPS);
  endfunction

  function automatic bit tti_first(longint k);
    return k >= 0 && k % CHIP_CYCLES == 0 && tti_chip(k) == 0;
  endfunction

  // EXPECTED OUTPUTS
  // Cycle E begins at rising edge E, and the outputs are read at its falling edge.
  task automatic check_cycle();
    longint k          = cyc - t0;
    bit     timed      = t0 >= 0 && cyc >= t0;
    longint frame_chip = timed ? (k / CHIP_CYCLES) % FRAME_CHIPS : 0;
    int     rel        = timed ? tti_chip(k) : 0;
    int     ph         = timed ? int'(k % CHIP_CYCLES) : 0;
    longint ttis       = (timed && k >= FIRST_TTI) ? (k - FIRST_TTI) / TTI_CYCLES + 1 : 0;
    bit     in_late    = timed && rel >= SWITCH_CHIP;
    bit     in_hold    = timed && k >= FIRST_TTI && (rel == 0 || (rel == 1 && ph < CLEAR_CYCLES - CHIP_CYCLES));
    logic [16:0] want;
    logic [16:0] got;

    want = {timed,
            timed && !in_late && !in_hold,
            timed && tti_first(k),
            timed && ph == 0 && rel == SWITCH_CHIP,
            timed && tti_first(k - CLEAR_CYCLES),
            in_late,
            timed && ph == 0 && frame_chip % SYMBOL_CHIPS == 0,
            cyc > t0 && t0 >= 0 && (frame_sent(cyc) != frame_due(cyc) || tti_sent(cyc) != tti_due(cyc)),
            timed && ttis % 2 == 1,
            timed ? 3'((frame_chip < TTI_FIRST_CHIP) ? 4 : (frame_chip - TTI_FIRST_CHIP) / TTI_CHIPS) : 3'd0,
            timed ? 5'(ph) : 5'd0};
    got  = {valid, accept, tti_start, switch_now, clear_now, late, sym_start, strobe_err, tti_set,
            subframe, phase};
    checked++;
    if (got !== want || (timed && (chip !== 16'(frame_chip) || sym !== 9'(rel / SYMBOL_CHIPS)))) begin
      errors++;
      if (errors <= 10)
        $display("cycle %0d (T0 + %0d): valid accept tti_start switch clear late sym_start strobe_err tti_set = %b, expected %b; subframe %0d/%0d phase %0d/%0d chip %0d/%0d sym %0d/%0d",
                 cyc, k, got[16:8], want[16:8], subframe, want[7:5], phase, want[4:0],
                 chip, frame_chip, sym, rel / SYMBOL_CHIPS);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) check_cycle();
    tm_frame = frame_sent(cyc + 1);
    tm_tti   = tti_sent(cyc + 1);
  end

  task automatic wait_edge(longint e);
    while (cyc < e) @(negedge clk);
  endtask

  initial begin
    // from reset, a strobe-free start and the first frame
    #20.3 rst_n = 1'b1;
    wait_edge(40);
    t0 = 60;
    extra_tti  = t0 + FIRST_TTI + 3 * TTI_CYCLES + 501;
    skip_frame = t0 + FRAME_CYCLES;
    wait_edge(t0 + FRAME_CYCLES + FIRST_TTI + 100);

    // a reset in mid-TTI, then a new timing
    #1.3 rst_n = 1'b0;
    t0 = -1;
    extra_tti  = -1;
    skip_frame = -1;
    #20.0 rst_n = 1'b1;
    wait_edge(cyc + 30);
    t0 = cyc + 17;
    wait_edge(t0 + FIRST_TTI + 200);

    $display("%0d cycles checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
