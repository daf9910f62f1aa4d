// Frame, TTI and chip counters of carrier 0 with strobe checks and switch-point pulses.
module hstx_seq
  import hstx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tm_frame,
  input  logic        tm_tti,
  output logic        valid,
  output logic [4:0]  phase,
  output logic [15:0] chip,
  output logic [2:0]  subframe,
  output logic [8:0]  sym,
  output logic        tti_set,
  output logic        tti_start,
  output logic        switch_now,
  output logic        clear_now,
  output logic        accept,
  output logic        late,
  output logic        sym_start,
  output logic        strobe_err
);

  localparam int SWITCH_CHIP = TTI_CHIPS - LEAD_CHIPS;     // chip 7,643 of the TTI before
  localparam int CLEAR_PHASE = CLEAR_CYCLES % CHIP_CYCLES;

  // TTI-relative chip of the switch point, as symbol and chip within it
  localparam logic [8:0] SWITCH_SYM  = 9'(SWITCH_CHIP / SYMBOL_CHIPS);
  localparam logic [3:0] SWITCH_STEP = 4'(SWITCH_CHIP % SYMBOL_CHIPS);

  // the TTI-relative symbol count at frame chip 0
  localparam logic [8:0] FRAME_SYM = 9'(((FRAME_CHIPS - TTI_FIRST_CHIP) % TTI_CHIPS) / SYMBOL_CHIPS);

  logic hold;          // from tti_start to clear_now
  logic start;
  logic chip_end;
  logic sym_end;
  logic tti_end;
  logic frame_end;
  logic tti_next;
  logic switch_next;
  logic clear_next;
  logic late_next;
  logic hold_next;

  // EVENTS OF THE NEXT CYCLE
  assign start     = ~valid & tm_frame;
  assign chip_end  = valid & (phase == 5'(CHIP_CYCLES - 1));
  assign sym_end   = chip_end & (chip[3:0] == 4'hf);
  assign tti_end   = sym_end & (sym == 9'(TTI_SYMBOLS - 1));
  assign frame_end = chip_end & (chip == 16'(FRAME_CHIPS - 1));

  assign tti_next    = tti_end;
  assign switch_next = chip_end & (sym == SWITCH_SYM) & (chip[3:0] == SWITCH_STEP - 4'd1);
  assign clear_next  = valid & (phase == 5'(CLEAR_PHASE - 1)) & (sym == 9'd0) & (chip[3:0] == 4'(CLEAR_CYCLES / CHIP_CYCLES));
  assign late_next   = (late | switch_next) & ~tti_next;
  assign hold_next   = (hold | tti_next) & ~clear_next;

  // PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)     phase <= '0;
    else if (start) phase <= '0;
    else if (valid) phase <= chip_end ? 5'd0 : phase + 5'd1;
  end

  // COUNTERS
  // The counters move only at the start and at the end of a chip, so their
  // clock is gated by exactly that.
  logic count_gclk;

  hstx_cg u_cg_count (
    .clk         (clk),
    .enable      (start | chip_end),
    .test_enable (scan_en),
    .gclk        (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid    <= 1'b0;
      chip     <= '0;
      sym      <= '0;
      subframe <= '0;
      tti_set  <= 1'b0;
    end else if (start) begin
      valid    <= 1'b1;
      chip     <= '0;
      sym      <= FRAME_SYM;
      subframe <= 3'd4;
    end else if (valid) begin
      if (frame_end)
        chip <= '0;
      else if (chip_end)
        chip <= chip + 16'd1;
      if (tti_end)
        sym <= '0;
      else if (sym_end)
        sym <= sym + 9'd1;
      if (tti_end) begin
        subframe <= (subframe == 3'd4) ? 3'd0 : subframe + 3'd1;
        tti_set  <= ~tti_set;
      end
    end
  end

  // PULSES AND WINDOWS
  // clocked only when one of them changes
  logic pulse_gclk;
  logic pulse_enable;
  logic sym_start_next;
  logic accept_next;
  logic strobe_err_next;

  assign sym_start_next  = start | sym_end;
  assign accept_next     = (valid | start) & ~late_next & ~hold_next;
  assign strobe_err_next = valid & ((tm_frame ^ frame_end) | (tm_tti ^ tti_next));

  assign pulse_enable = (tti_next ^ tti_start) | (switch_next ^ switch_now) | (clear_next ^ clear_now)
                      | (sym_start_next ^ sym_start) | (late_next ^ late) | (hold_next ^ hold)
                      | (accept_next ^ accept) | (strobe_err_next ^ strobe_err);

  hstx_cg u_cg_pulse (
    .clk         (clk),
    .enable      (pulse_enable),
    .test_enable (scan_en),
    .gclk        (pulse_gclk)
  );

  always_ff @(posedge pulse_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tti_start  <= 1'b0;
      switch_now <= 1'b0;
      clear_now  <= 1'b0;
      sym_start  <= 1'b0;
      late       <= 1'b0;
      hold       <= 1'b0;
      accept     <= 1'b0;
    end else begin
      tti_start  <= tti_next;
      switch_now <= switch_next;
      clear_now  <= clear_next;
      sym_start  <= sym_start_next;
      late       <= late_next;
      hold       <= hold_next;
      accept     <= accept_next;
    end
  end

  // STROBE CHECK
  always_ff @(posedge pulse_gclk or negedge rst_n) begin
    if (!rst_n) strobe_err <= 1'b0;
    else        strobe_err <= strobe_err_next;
  end

endmodule
