// Unit testbench of the sequencer and the combiner against the reference model's samples.
`timescale 1ns/1ps

module tb_cmb;
  import hstx_pkg::*;

  localparam int TTIS         = 8;
  localparam int TABLE_LINES  = 128;
  localparam int MAX_CHIPS    = 48000;
  localparam int FRAME_CYCLES = FRAME_CHIPS * CHIP_CYCLES;
  localparam int PRE_CYCLES   = 300;             // from reset release to T0
  localparam int REPORT_LIMIT = 10;
  localparam int DONE_DELAY   = 2000;            // from the commit to the last block done

  // injected strobe faults, as edges counted from T0
  localparam int TTI_MISSING   = 28 * 12800;
  localparam int TTI_EXTRA     = 28 * 20000 + 3;
  localparam int FRAME_EXTRA   = 28 * 30000 + 5;
  localparam int TTI_LATE      = 28 * 35840;
  localparam int FRAME_MISSING = FRAME_CYCLES;

  // CLOCK AND RESET
  // With +power_on, rst_n is low from time zero and no register sees a falling reset edge,
  // as behind the top level's reset synchronizer at power-up. A register whose clock is
  // gated off in reset then keeps its initial value unless the design loads it.
  logic clk = 1'b0;
  logic rst_n = !$test$plusargs("power_on");

  always #4.65 clk = ~clk;

  // DATA
  logic [31:0] expect_words [MAX_CHIPS*4];
  logic [31:0] window_words [TTIS*TTI_SYMBOLS*16];
  logic [63:0] table_words  [TTIS*TABLE_LINES];
  logic [31:0] figures      [8];

  // SEQUENCER
  logic        tm_frame = 1'b0;
  logic        tm_tti = 1'b0;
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
    .rst_n      (rst_n),
    .scan_en    (1'b0),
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

  // DESCRIPTOR TABLE AND BUILD STATE
  logic                    commit = 1'b0;
  logic [2:0]              nt_subframe = '0;
  logic [CARRIERS-1:0]     nt_car_valid = '0;
  logic [CARRIERS*13-1:0]  nt_scr_code = '0;
  logic [CODES*12-1:0]     nt_gain = '0;
  logic [BLOCKS-1:0]       nt_user_valid = '0;
  user_desc_t [BLOCKS-1:0] nt_user = '0;
  logic [BLOCKS-1:0]       blk_done = '0;

  // COMBINER AND WINDOW
  logic        cmb_win_req;
  logic [7:0]  cmb_win_addr;
  logic [31:0] win_dout;
  logic        rd_win_req = 1'b0;
  logic [7:0]  rd_win_addr = '0;
  logic [31:0] rd_win_data = '0;
  logic        ev_overrun;
  logic        smp_valid;
  logic [1:0]  smp_carrier;
  logic [15:0] smp_i;
  logic [15:0] smp_q;

  hstx_cmb u_cmb (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .seq_valid     (seq_valid),
    .seq_phase     (seq_phase),
    .seq_chip      (seq_chip),
    .seq_subframe  (seq_subframe),
    .seq_sym       (seq_sym),
    .seq_switch    (seq_switch),
    .commit        (commit),
    .nt_subframe   (nt_subframe),
    .nt_car_valid  (nt_car_valid),
    .nt_scr_code   (nt_scr_code),
    .nt_gain       (nt_gain),
    .nt_user_valid (nt_user_valid),
    .nt_user       (nt_user),
    .blk_done      (blk_done),
    .win_req       (cmb_win_req),
    .win_addr      (cmb_win_addr),
    .win_dout      (win_dout),
    .ev_overrun    (ev_overrun),
    .smp_valid     (smp_valid),
    .smp_carrier   (smp_carrier),
    .smp_i         (smp_i),
    .smp_q         (smp_q)
  );

  // same arbitration as the top level: the combiner's reads win
  hstx_sram_256x32 u_win (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .en        (cmb_win_req | rd_win_req),
    .we        (~cmb_win_req),
    .addr      (cmb_win_req ? cmb_win_addr : rd_win_addr),
    .din       (rd_win_data),
    .dout      (win_dout)
  );

  // EDGE COUNT
  longint edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // STROBE PATTERN
  function automatic bit frame_due(longint e);
    return (e > 0) && (e % FRAME_CYCLES == 0);
  endfunction

  function automatic bit tti_due(longint e);
    longint chip;
    chip = (e / CHIP_CYCLES) % FRAME_CHIPS;
    return (e > 0) && (e % CHIP_CYCLES == 0) && (chip >= TTI_FIRST_CHIP) && ((chip - TTI_FIRST_CHIP) % TTI_CHIPS == 0);
  endfunction

  function automatic bit frame_drive(longint e);
    if (e == 0)
      return 1'b1;
    if (e == FRAME_MISSING)
      return 1'b0;
    return frame_due(e) || (e == FRAME_EXTRA);
  endfunction

  function automatic bit tti_drive(longint e);
    if ((e == TTI_MISSING) || (e == TTI_LATE))
      return 1'b0;
    if ((e == -200) || (e == -100) || (e == TTI_EXTRA) || (e == TTI_LATE + 1))
      return 1'b1;
    return tti_due(e);
  endfunction

  // TABLE LOAD
  task automatic load_table(int tti);
    int base;
    base = tti * TABLE_LINES;
    nt_car_valid  = table_words[base + 2][CARRIERS-1:0];
    nt_subframe   = table_words[base + 3][2:0];
    nt_user_valid = table_words[base + 4][BLOCKS-1:0];
    for (int c = 0; c < CARRIERS; c++)
      nt_scr_code[13*c +: 13] = table_words[base + 6 + c][12:0];
    for (int k = 0; k < CODES; k++)
      nt_gain[12*k +: 12] = table_words[base + 10 + k][11:0];
    for (int b = 0; b < BLOCKS; b++)
      nt_user[b] = table_words[base + 70 + b][60:0];
  endtask

  // CHECKS
  int errors = 0;
  int samples = 0;
  int nonzero = 0;
  int reads = 0;
  int strobe_errors = 0;
  int overruns = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("mismatch at cycle %0d: %s", edge_count, what);
  endtask

  // MAIN
  initial begin
    string  data;
    longint n;
    longint end_cycle;
    int     cur_tti;
    int     table_tti;
    longint commit_cycle;
    bit     committed_now;
    logic [31:0] queue_addr [64];
    logic [31:0] queue_data [64];
    int     queue_head;
    int     queue_tail;
    bit     ref_late;
    bit     ref_hold;
    int     ref_ttis;
    bit     exp_err;
    bit     last_frame;
    bit     last_tti;

    if (!$value$plusargs("data=%s", data))
      data = "build/cmb/data";
    $readmemh({data, "/expect.hex"}, expect_words);
    $readmemh({data, "/window.hex"}, window_words);
    $readmemh({data, "/table.hex"}, table_words);
    $readmemh({data, "/figures.hex"}, figures);
    if ($test$plusargs("corrupt"))
      expect_words[(TTI_FIRST_CHIP + 3) * 4] = expect_words[(TTI_FIRST_CHIP + 3) * 4] ^ 32'h0001_0000;

    end_cycle    = longint'(figures[0]) * CHIP_CYCLES;
    cur_tti      = 0;
    table_tti    = 1;
    commit_cycle = -1;
    queue_head   = 0;
    queue_tail   = 0;
    ref_late     = 0;
    ref_hold     = 0;
    ref_ttis     = 0;
    last_frame   = 0;
    last_tti     = 0;
    load_table(1);

    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    edge_count = -PRE_CYCLES - 1;

    forever begin
      @(negedge clk);
      n = edge_count;
      if (n >= end_cycle)
        break;

      // SEQUENCER REFERENCE
      if (n < 0) begin
        if (seq_valid || seq_strobe_err || smp_valid || cmb_win_req || seq_accept)
          fail("activity before the timing is set");
      end else begin
        longint chip;
        longint rel;
        int     phase;
        bit     tick_tti;
        bit     tick_switch;
        bit     tick_clear;
        phase       = int'(n % CHIP_CYCLES);
        chip        = (n / CHIP_CYCLES) % FRAME_CHIPS;
        rel         = (chip + FRAME_CHIPS - TTI_FIRST_CHIP) % FRAME_CHIPS;
        tick_tti    = (phase == 0) && (rel % TTI_CHIPS == 0);
        tick_switch = (phase == 0) && ((rel + LEAD_CHIPS) % TTI_CHIPS == 0);
        tick_clear  = (phase == CLEAR_CYCLES - CHIP_CYCLES) && (rel % TTI_CHIPS == 1);
        ref_late    = (ref_late | tick_switch) & ~tick_tti;
        ref_hold    = (ref_hold | tick_tti) & ~tick_clear;
        if (tick_tti)
          ref_ttis++;
        exp_err = (n >= 1) && ((last_frame != frame_due(n)) || (last_tti != tti_due(n)));
        if (!seq_valid || seq_phase != 5'(phase) || seq_chip != 16'(chip)
            || seq_subframe != 3'(rel / TTI_CHIPS) || seq_sym != 9'((rel % TTI_CHIPS) / SYMBOL_CHIPS)
            || seq_tti_set != ref_ttis[0] || seq_tti_start != tick_tti || seq_switch != tick_switch
            || seq_clear != tick_clear || seq_late != ref_late || seq_accept != (!ref_late && !ref_hold)
            || seq_sym_start != ((phase == 0) && (chip % SYMBOL_CHIPS == 0)) || seq_strobe_err != exp_err)
          fail($sformatf("sequencer: phase %0d chip %0d sym %0d sf %0d late %0b accept %0b err %0b (expected err %0b)",
                         seq_phase, seq_chip, seq_sym, seq_subframe, seq_late, seq_accept, seq_strobe_err, exp_err));
        if (seq_strobe_err)
          strobe_errors++;
      end

      // SAMPLES
      if (n >= 6 && (n - 6) % 7 == 0) begin
        longint chip;
        int     c;
        chip = (n - 6) / CHIP_CYCLES;
        c    = int'(((n - 6) % CHIP_CYCLES) / 7);
        samples++;
        if (!smp_valid || smp_carrier != 2'(c) || {smp_i, smp_q} != expect_words[chip * 4 + c])
          fail($sformatf("sample chip %0d carrier %0d: valid %0b carrier %0d got %h expected %h",
                         chip, c, smp_valid, smp_carrier, {smp_i, smp_q}, expect_words[chip * 4 + c]));
        if ({smp_i, smp_q} != 32'd0)
          nonzero++;
      end else if (smp_valid) begin
        fail("smp_valid outside a sample slot");
      end

      if (cmb_win_req)
        reads++;
      if (ev_overrun) begin
        overruns++;
        if (overruns > int'(figures[2]) || n < longint'(figures[2 + overruns]) - 40 || n > longint'(figures[2 + overruns]) + 28)
          fail("overrun pulse out of place");
      end

      // TABLE, COMMIT AND BLOCKS DONE
      if (seq_tti_start)
        cur_tti++;
      if (seq_clear) begin
        table_tti = (cur_tti + 1 < TTIS) ? cur_tti + 1 : TTIS - 1;
        load_table(table_tti);
      end
      committed_now = (table_words[table_tti * TABLE_LINES][0] == 1'b1) && (n == longint'(table_words[table_tti * TABLE_LINES + 1]));
      commit = committed_now;
      if (committed_now) begin
        blk_done = '0;
        commit_cycle = n;
      end
      if (commit_cycle >= 0 && n == commit_cycle + DONE_DELAY)
        blk_done = table_words[table_tti * TABLE_LINES + 5][BLOCKS-1:0];

      // READOUT STAND-IN
      // two symbols ahead, one word a cycle when the combiner does not read
      if (seq_sym_start) begin
        int m;
        int tti;
        m   = (int'(seq_sym) + READ_AHEAD) % TTI_SYMBOLS;
        tti = cur_tti + ((int'(seq_sym) + READ_AHEAD >= TTI_SYMBOLS) ? 1 : 0);
        if (tti >= TTIS)
          tti = TTIS - 1;
        for (int c = 0; c < CARRIERS; c++) begin
          for (int g = 0; g < 4; g++) begin
            queue_addr[queue_tail % 64] = {24'd0, 4'(m), 2'(c), 2'(g)};
            queue_data[queue_tail % 64] = window_words[((tti * TTI_SYMBOLS + m) * 4 + c) * 4 + g];
            queue_tail++;
          end
        end
      end
      rd_win_req = (queue_head != queue_tail);
      if (rd_win_req) begin
        rd_win_addr = queue_addr[queue_head % 64][7:0];
        rd_win_data = queue_data[queue_head % 64];
        if (!cmb_win_req)
          queue_head++;
      end

      // STROBES FOR THE NEXT EDGE
      last_frame = frame_drive(n + 1);
      last_tti   = tti_drive(n + 1);
      tm_frame   = last_frame;
      tm_tti     = last_tti;
    end

    // SUMMARY
    if (reads != int'(figures[1]))
      fail($sformatf("window reads %0d, expected %0d", reads, figures[1]));
    if (overruns != int'(figures[2]))
      fail($sformatf("overrun pulses %0d, expected %0d", overruns, figures[2]));
    if (strobe_errors != 6)
      fail($sformatf("strobe flags %0d, expected 6", strobe_errors));
    $display("tb_cmb: %0d samples (%0d not zero), %0d window reads, %0d overrun, %0d strobe flags, %0d mismatches",
             samples, nonzero, reads, overruns, strobe_errors, errors);
    if (errors == 0 && nonzero > 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
