// Combiner: symbol fetch, TTI boundaries and scrambling control around one shared chip datapath.
module hstx_cmb
  import hstx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // sequencer
  input  logic                     seq_valid,
  input  logic [4:0]               seq_phase,
  input  logic [15:0]              seq_chip,
  input  logic [2:0]               seq_subframe,
  input  logic [8:0]               seq_sym,
  input  logic                     seq_switch,

  // next descriptor table and build state
  input  logic                     commit,
  input  logic [2:0]               nt_subframe,
  input  logic [CARRIERS-1:0]      nt_car_valid,
  input  logic [CARRIERS*13-1:0]   nt_scr_code,
  input  logic [CODES*12-1:0]      nt_gain,
  input  logic [BLOCKS-1:0]        nt_user_valid,
  input  user_desc_t [BLOCKS-1:0]  nt_user,
  input  logic [BLOCKS-1:0]        blk_done,

  // window memory
  output logic                     win_req,
  output logic [7:0]               win_addr,
  input  logic [31:0]              win_dout,

  output logic                     ev_overrun,

  // chip samples
  output logic                     smp_valid,
  output logic [1:0]               smp_carrier,
  output logic [15:0]              smp_i,
  output logic [15:0]              smp_q
);

  // Q branch of the scrambling code: taps of x and y that give the sequences
  // 131,072 chips ahead (TS 25.213, scrambling code of the downlink)
  localparam logic [17:0] X_AHEAD = 18'h08050;     // x bits 4, 6, 15
  localparam logic [17:0] Y_AHEAD = 18'h0ff60;     // y bits 5, 6, 8 to 15

  // CLOCKS
  logic unit_gclk;       // first-level clock of all but the carriers
  logic flag_gclk;       // control flags, clocked when one of them changes

  // PHASE
  // Every event of carrier c is placed by its distance to the carrier's tick
  // (phase 7c). A one-hot decode of the sequencer's phase makes each decode
  // below an OR of a few of its bits.
  logic [CHIP_CYCLES-1:0] ring;

  always_comb ring = seq_valid ? CHIP_CYCLES'(1) << seq_phase : CHIP_CYCLES'(1);

  ring_follows_phase : assert property (@(posedge clk) disable iff (!rst_n) seq_valid |-> ring == (CHIP_CYCLES'(1) << seq_phase));

  typedef struct packed {
    logic       wrap;
    logic [1:0] carrier;
    logic [2:0] offset;
  } lead_t;

  // carrier and offset of the tick that lies a fixed number of cycles ahead,
  // and whether it is in carrier 0's next chip
  function automatic lead_t lead(input logic [CHIP_CYCLES-1:0] phase, input int ahead);
    lead_t result;
    result = '0;
    for (int p = 0; p < CHIP_CYCLES; p++) begin
      lead_t entry;
      entry.wrap    = (p + ahead >= CHIP_CYCLES);
      entry.carrier = 2'(((p + ahead) % CHIP_CYCLES) / 7);
      entry.offset  = 3'(((p + ahead) % CHIP_CYCLES) % 7);
      result        = result | (entry & {$bits(lead_t){phase[p]}});
    end
    return result;
  endfunction

  // CHIP FLAGS
  logic symbol_first;        // this chip starts a symbol
  logic symbol_last;         // the next chip starts one
  logic tti_first;
  logic tti_last;
  logic frame_first;
  logic frame_last;

  assign symbol_first = (seq_chip[3:0] == 4'h0);
  assign symbol_last  = (seq_chip[3:0] == 4'hf);
  assign tti_first    = symbol_first & (seq_sym == 9'd0);
  assign tti_last     = symbol_last & (seq_sym == 9'(TTI_SYMBOLS - 1));
  assign frame_first  = (seq_chip == 16'd0);
  assign frame_last   = (seq_chip == 16'(FRAME_CHIPS - 1));

  // CARRIER STATE
  logic [SLOTS-1:0]            mask [CARRIERS];
  logic [CARRIERS*SLOTS*8-1:0] symbols;
  logic [CARRIERS*SLOTS*12-1:0] gains;
  logic [17:0]                 x [CARRIERS];
  logic [CARRIERS-1:0]         on;
  logic [3:0]                  group_on [CARRIERS];

  for (genvar c = 0; c < CARRIERS; c++) begin : g_group
    assign group_on[c] = {|mask[c][14:12], |mask[c][11:8], |mask[c][7:4], |mask[c][3:0]};
  end

  // COMMIT AND SWITCH POINT
  // A TTI without its own commit stays off, because blk_done still holds the
  // bits of the build before.
  logic                committed;
  logic                live_gclk;
  logic [BLOCKS-1:0]   live_user;
  logic [CARRIERS-1:0] live_car;

  always_ff @(posedge flag_gclk or negedge rst_n) begin
    if (!rst_n)          committed <= 1'b0;
    else if (seq_switch) committed <= 1'b0;
    else if (commit)     committed <= 1'b1;
  end

  hstx_cg u_cg_live (
    .clk         (unit_gclk),
    .enable      (seq_switch),
    .test_enable (scan_en),
    .gclk        (live_gclk)
  );

  always_ff @(posedge live_gclk or negedge rst_n) begin
    if (!rst_n) begin
      live_user <= '0;
      live_car  <= '0;
    end else begin
      live_user <= nt_user_valid & blk_done & {BLOCKS{committed}};
      live_car  <= nt_car_valid & {CARRIERS{committed}};
    end
  end

  // JUMP-AHEAD
  // A commit that comes in subframe 4 before frame chip 0 waits until every
  // carrier has reloaded x there, because the reload takes the frame-start
  // state from the jump generator. The jump still ends long before the TTI.
  logic                  defer;
  logic                  pending;
  logic                  pending_next;
  logic                  jump_start;
  logic [CARRIERS*18-1:0] jump_x;
  logic [CARRIERS*18-1:0] frame_x;
  logic [CARRIERS-1:0]   jump_done;
  logic                  jump_request;
  logic [CARRIERS-1:0]   jump_car_request;
  logic [CARRIERS-1:0]   carrier_gclk;

  assign defer        = (seq_subframe == 3'd4) & (seq_chip[15] | frame_first);
  assign jump_start   = (commit | pending) & ~defer;
  assign pending_next = (pending | commit) & defer;

  always_ff @(posedge flag_gclk or negedge rst_n) begin
    if (!rst_n) pending <= 1'b0;
    else        pending <= pending_next;
  end

  hstx_cmb_jump u_jump (
    .clk       (unit_gclk),
    .car_clk   (carrier_gclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (jump_start),
    .car_valid (nt_car_valid),
    .code      (nt_scr_code),
    .subframe  (nt_subframe),
    .jump_x    (jump_x),
    .frame_x   (frame_x),
    .done      (jump_done),

    .clock_request (jump_request),
    .car_request   (jump_car_request)
  );

  // TTI BOUNDARY
  // Twelve cycles ahead of the carrier's tick of the TTI's first chip, after
  // the last use of the old registers and before the first symbol fetch;
  // decoded a cycle earlier still and registered.
  lead_t            bound;
  logic             boundary;
  logic             boundary_next;
  logic [1:0]       bound_car;
  logic             overrun;
  logic [SLOTS-1:0] new_mask;
  logic [SLOTS-1:0] user_mask [USERS];

  assign bound         = lead(ring, 13);
  assign boundary_next = seq_valid & (bound.offset == 3'd0) & (bound.wrap ? tti_last : tti_first);

  always_ff @(posedge flag_gclk or negedge rst_n) begin
    if (!rst_n) boundary <= 1'b0;
    else        boundary <= boundary_next;
  end

  // The carrier follows the ring and changes every seven cycles even at idle,
  // so its gate sits on the root clock and opens only when it changes.
  logic bound_gclk;

  hstx_cg u_cg_bound (
    .clk         (clk),
    .enable      (bound.carrier != bound_car),
    .test_enable (scan_en),
    .gclk        (bound_gclk)
  );

  always_ff @(posedge bound_gclk or negedge rst_n) begin
    if (!rst_n) bound_car <= '0;
    else        bound_car <= bound.carrier;
  end

  assign overrun = live_car[bound_car] & ~jump_done[bound_car];

  for (genvar u = 0; u < USERS; u++) begin : g_user
    user_desc_t user;
    logic       present;
    logic [4:0] end_slot;

    assign user     = nt_user[USERS*bound_car + u];
    assign present  = live_user[USERS*bound_car + u];
    assign end_slot = {1'b0, user.first} + {1'b0, user.count};

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      assign user_mask[u][k] = present & (4'(k) >= user.first) & (5'(k) < end_slot);
    end
  end

  assign new_mask = overrun ? '0 : (user_mask[0] | user_mask[1] | user_mask[2] | user_mask[3]);

  always_ff @(posedge flag_gclk or negedge rst_n) begin
    if (!rst_n) ev_overrun <= 1'b0;
    else        ev_overrun <= boundary & overrun;
  end

  // SYMBOL FETCH
  // Four reads in the six cycles before the tick of a symbol's first chip,
  // one a group that has a code on air.
  lead_t      fetch;
  logic       fetch_now;
  logic [3:0] fetch_symbol;
  logic       addr_gclk;

  assign fetch        = lead(ring, 7);
  assign fetch_symbol = fetch.wrap ? seq_sym[3:0] + 4'd1 : seq_sym[3:0];
  assign fetch_now    = seq_valid & (fetch.offset < 3'd4) & (fetch.wrap ? symbol_last : symbol_first)
                      & group_on[fetch.carrier][fetch.offset[1:0]];

  always_ff @(posedge flag_gclk or negedge rst_n) begin
    if (!rst_n) win_req <= 1'b0;
    else        win_req <= fetch_now;
  end

  fetch_in_window : assert property (@(posedge clk) disable iff (!rst_n) win_req |-> lead(ring, 6).offset < 3'd4);

  hstx_cg u_cg_addr (
    .clk         (unit_gclk),
    .enable      (fetch_now),
    .test_enable (scan_en),
    .gclk        (addr_gclk)
  );

  always_ff @(posedge addr_gclk or negedge rst_n) begin
    if (!rst_n) win_addr <= '0;
    else        win_addr <= {fetch_symbol, fetch.carrier, fetch.offset[1:0]};
  end

  // read data is on win_dout two cycles after the request
  logic [1:0]  read_q;
  logic [3:0]  read_slot [2];     // carrier and group of the reads in flight
  logic [31:0] load_word;

  assign load_word = win_dout & {32{~boundary}};

  always_ff @(posedge flag_gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_q       <= '0;
      read_slot[0] <= '0;
      read_slot[1] <= '0;
    end else begin
      read_q       <= {read_q[0], win_req};
      read_slot[0] <= win_addr[3:0];
      read_slot[1] <= read_slot[0];
    end
  end

  arrival_apart : assert property (@(posedge clk) disable iff (!rst_n) read_q[1] |-> !boundary);

  // TICKS
  // x steps a cycle ahead of the tick, so that the scrambling chip can be
  // registered at the tick
  lead_t step;
  logic  step_now;
  logic  step_tti;
  logic  step_frame;
  lead_t tick;
  logic  tick_now;

  assign step       = lead(ring, 1);
  assign step_now   = seq_valid & (step.offset == 3'd0);
  assign step_tti   = step.wrap ? tti_last : tti_first;
  assign step_frame = step.wrap ? frame_last : frame_first;
  assign tick       = lead(ring, 0);
  assign tick_now   = seq_valid & (tick.offset == 3'd0);

  // CARRIERS
  // Each carrier's registers and its own jump generators hang on a first-level
  // gate that opens whenever one of the gates below it does.
  logic [CARRIERS-1:0] car_request;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_car
    hstx_cg u_cg_carrier (
      .clk         (clk),
      .enable      (car_request[c] | jump_car_request[c]),
      .test_enable (scan_en),
      .gclk        (carrier_gclk[c])
    );

    hstx_cmb_car u_car (
      .clk         (carrier_gclk[c]),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .boundary    (boundary & (bound_car == 2'(c))),
      .new_mask    (new_mask),
      .new_gain    (nt_gain[12*SLOTS*c +: 12*SLOTS]),
      .load        (read_q[1] & (read_slot[1][3:2] == 2'(c))),
      .load_group  (read_slot[1][1:0]),
      .load_word   (load_word),
      .tick        (step_now & (step.carrier == 2'(c))),
      .tti_first   (step_tti),
      .frame_first (step_frame),
      .jump_x      (jump_x[18*c +: 18]),
      .frame_x     (frame_x[18*c +: 18]),
      .mask        (mask[c]),
      .symbols     (symbols[8*SLOTS*c +: 8*SLOTS]),
      .gains       (gains[12*SLOTS*c +: 12*SLOTS]),
      .x           (x[c]),
      .on          (on[c]),

      .clock_request (car_request[c])
    );
  end

  // Y GENERATOR
  // y depends on the frame chip alone, so one copy serves all carriers; it
  // steps ahead of carrier 0's tick and holds y(i) through every carrier's chip i.
  // y is held at all ones until the timing is set, so that the first frame does
  // not depend on the reset value. The clock is gated off in reset, and a reset
  // with no falling edge left y in its all-zero lock-up state in simulation.
  logic        y_gclk;
  logic        y_enable;
  logic        y_load;
  logic [17:0] y;

  assign y_enable = (step_now & (step.carrier == 2'd0)) | ~seq_valid;
  assign y_load   = ~seq_valid | step_frame;

  hstx_cg u_cg_y (
    .clk         (unit_gclk),
    .enable      (y_enable),
    .test_enable (scan_en),
    .gclk        (y_gclk)
  );

  always_ff @(posedge y_gclk or negedge rst_n) begin
    if (!rst_n)      y <= '1;
    else if (y_load) y <= '1;
    else             y <= {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]};
  end

  // SCRAMBLING CHIP
  // registered at the tick of a carrier on air, held through its accumulate cycles
  logic        z_gclk;
  logic        z_enable;
  logic [17:0] x_tick;
  logic        z_i;
  logic        z_q;

  assign x_tick   = x[tick.carrier];
  assign z_enable = tick_now & on[tick.carrier];

  hstx_cg u_cg_z (
    .clk         (unit_gclk),
    .enable      (z_enable),
    .test_enable (scan_en),
    .gclk        (z_gclk)
  );

  always_ff @(posedge z_gclk or negedge rst_n) begin
    if (!rst_n) begin
      z_i <= 1'b0;
      z_q <= 1'b0;
    end else begin
      z_i <= x_tick[0] ^ y[0];
      z_q <= (^(x_tick & X_AHEAD)) ^ (^(y & Y_AHEAD));
    end
  end

  // DATAPATH
  lead_t      spread;
  logic [3:0] spread_groups;
  logic [3:0] spread_below;
  logic       sum_request;

  assign spread        = lead(ring, 2);
  assign spread_groups = group_on[spread.carrier];
  assign spread_below  = spread_groups & ((4'd1 << spread.offset[1:0]) - 4'd1);

  hstx_cmb_sum u_sum (
    .clk          (clk),
    .unit_clk     (unit_gclk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .next_valid   (seq_valid & (spread.offset < 3'd4) & spread_groups[spread.offset[1:0]]),
    .next_first   (spread_below == 4'd0),
    .next_carrier (spread.carrier),
    .next_group   (spread.offset[1:0]),
    .next_chip    (spread.wrap ? seq_chip[3:0] + 4'd1 : seq_chip[3:0]),
    .symbols      (symbols),
    .gains        (gains),
    .z_i          (z_i),
    .z_q          (z_q),
    .out_now      (seq_valid & (tick.offset == 3'd5)),
    .out_on       (on[tick.carrier]),
    .out_carrier  (tick.carrier),
    .smp_valid    (smp_valid),
    .smp_carrier  (smp_carrier),
    .smp_i        (smp_i),
    .smp_q        (smp_q),

    .clock_request (sum_request)
  );

  // CONTROL FLAGS
  // One gate serves the small registers of commit, jump, boundary and symbol
  // fetch. It opens only when one of them would change.
  logic flag_enable;

  always_comb begin
    flag_enable = seq_switch | commit
                | (pending_next ^ pending)
                | (boundary_next ^ boundary)
                | ((boundary & overrun) ^ ev_overrun)
                | (fetch_now ^ win_req)
                | ({read_q[0], win_req} != read_q)
                | (win_addr[3:0] != read_slot[0])
                | (read_slot[0] != read_slot[1]);
  end

  hstx_cg u_cg_flag (
    .clk         (unit_gclk),
    .enable      (flag_enable),
    .test_enable (scan_en),
    .gclk        (flag_gclk)
  );

  // FIRST-LEVEL GATE
  // Opens whenever one of the gates below it does, so every leaf gate sees
  // the same edges as on the ungated clock.
  hstx_cg u_cg_unit (
    .clk         (clk),
    .enable      (seq_switch | fetch_now | y_enable | z_enable | flag_enable | jump_request | sum_request),
    .test_enable (scan_en),
    .gclk        (unit_gclk)
  );

endmodule
