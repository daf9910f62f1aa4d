// Readout of the on-air TTI buffers into QAM symbols in the window memory.
module hstx_rd
  import hstx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // sequencer
  input  logic                    seq_valid,
  input  logic [8:0]              seq_sym,
  input  logic                    seq_sym_start,
  input  logic                    seq_switch,
  input  logic                    seq_tti_set,

  // descriptor table and build state
  input  logic [BLOCKS-1:0]       nt_user_valid,
  input  user_desc_t [BLOCKS-1:0] nt_user,
  input  logic [BLOCKS-1:0]       blk_done,

  // TTI buffers
  output logic [2:0]              tti_req,
  output logic [9:0]              tti_addr,
  output logic                    read_set,
  input  logic [63:0]             tti_dout [3],

  // window memory
  output logic                    win_req,
  input  logic                    win_gnt,
  output logic [7:0]              win_addr,
  output logic [31:0]             win_data
);

  // HS-DSCH inter-column permutation (TS 25.212, HS-DSCH interleaving)
  localparam logic [4:0] PERMUTATION [30] = '{
    5'd0,  5'd20, 5'd10, 5'd5,  5'd15, 5'd25, 5'd3,  5'd13, 5'd23, 5'd8,
    5'd18, 5'd28, 5'd1,  5'd11, 5'd21, 5'd6,  5'd16, 5'd26, 5'd4,  5'd14,
    5'd24, 5'd19, 5'd9,  5'd29, 5'd12, 5'd2,  5'd7,  5'd22, 5'd27, 5'd17
  };

  localparam logic [8:0] WRAP_SYM = 9'(TTI_SYMBOLS - READ_AHEAD);

  // UNIT CLOCK
  // Every gate of the unit hangs on this one. Its enable must be the OR of all their enables,
  // because a gate left out of the OR would lose clock edges.
  logic unit_clk;
  logic unit_request;

  hstx_cg u_cg_unit (
    .clk         (clk),
    .enable      (unit_request),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  // PASS START
  logic       pass_start;
  logic       wrap;
  logic [8:0] symbol;
  logic       load_now;
  logic       any_on;
  logic       start;

  // symbol m = (t + 2) mod 480, which from t = 478 on belongs to the next TTI
  assign pass_start = seq_valid & seq_sym_start;
  assign wrap       = (seq_sym >= WRAP_SYM);
  assign symbol     = wrap ? (seq_sym - WRAP_SYM) : (seq_sym + 9'(READ_AHEAD));
  assign load_now   = (seq_sym == WRAP_SYM);

  // input column of symbol m, guarded because m div 16 never reaches 30
  logic [4:0] column_next;

  assign column_next = (symbol[8:4] < 5'd30) ? PERMUTATION[symbol[8:4]] : 5'd0;

  // the pass for symbol 0 always runs, because it loads the copy
  assign start = pass_start & (load_now | any_on);

  // PASS REGISTERS
  logic       pass_gclk;
  logic [3:0] word;                 // m mod 16
  logic [4:0] column;               // P(m div 16)
  logic       loading;              // pass for symbol 0

  logic       pass_en;

  assign pass_en = start;

  hstx_cg u_cg_pass (
    .clk         (unit_clk),
    .enable      (pass_en),
    .test_enable (scan_en),
    .gclk        (pass_gclk)
  );

  always_ff @(posedge pass_gclk or negedge rst_n) begin
    if (!rst_n) begin
      word    <= '0;
      column  <= '0;
      loading <= 1'b0;
    end else begin
      word    <= symbol[3:0];
      column  <= column_next;
      loading <= load_now;
    end
  end

  // Set the read set at every pass, idle or not, so that it matches the
  // sequencer from the first pass after reset on and never meets a build.
  logic set_en;
  logic set_gclk;

  assign set_en = pass_start;

  hstx_cg u_cg_set (
    .clk         (unit_clk),
    .enable      (set_en),
    .test_enable (scan_en),
    .gclk        (set_gclk)
  );

  always_ff @(posedge set_gclk or negedge rst_n) begin
    if (!rst_n)          read_set <= 1'b0;
    else if (pass_start) read_set <= seq_tti_set ^ wrap;
  end

  // SWITCH POINT
  logic              switch_gclk;
  logic [BLOCKS-1:0] done_q;

  logic              switch_en;

  assign switch_en = seq_switch;

  hstx_cg u_cg_switch (
    .clk         (unit_clk),
    .enable      (switch_en),
    .test_enable (scan_en),
    .gclk        (switch_gclk)
  );

  always_ff @(posedge switch_gclk or negedge rst_n) begin
    if (!rst_n) done_q <= '0;
    else        done_q <= blk_done;
  end

  // WALK
  // The walk visits 16 slots a carrier in groups of four, one a cycle, slot
  // 15 being an empty filler. A group starts only when the one before has
  // left the window port, so its bytes can go straight into win_data.
  logic       walk_gclk;
  logic       active;
  logic [5:0] slot;                 // {carrier, code slot}
  logic       group_open;
  logic       close_now;
  logic       group_first;
  logic       step;

  assign group_first = (slot[1:0] == 2'd0);
  assign step        = active & (~group_first | ~group_open | close_now);

  logic       walk_en;

  assign walk_en = start | step;

  hstx_cg u_cg_walk (
    .clk         (unit_clk),
    .enable      (walk_en),
    .test_enable (scan_en),
    .gclk        (walk_gclk)
  );

  always_ff @(posedge walk_gclk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot   <= '0;
    end else if (start) begin
      active <= 1'b1;
      slot   <= '0;
    end else begin
      active <= (slot != 6'd63);
      slot   <= slot + 6'd1;
    end
  end

  // SLOT DESCRIPTOR
  logic [1:0]             carrier;
  logic [3:0]             code;
  logic                   filler;
  user_desc_t [USERS-1:0] car_users;
  logic [USERS-1:0]       car_present;
  logic                   new_on;
  logic                   new_mod64;
  logic [1:0]             new_version;

  assign carrier     = slot[5:4];
  assign code        = slot[3:0];
  assign filler      = (code == 4'd15);
  assign car_users   = nt_user[carrier*USERS +: USERS];
  assign car_present = nt_user_valid[carrier*USERS +: USERS] & done_q[carrier*USERS +: USERS];

  hstx_rd_desc u_desc (
    .users   (car_users),
    .present (car_present),
    .slot    (code),
    .on      (new_on),
    .mod64   (new_mod64),
    .version (new_version)
  );

  // COPY
  logic [CARRIERS-1:0] copy_on;
  logic [CARRIERS-1:0] copy_mod64;
  logic [1:0]          copy_version [CARRIERS];
  logic [CARRIERS-1:0] copy_any;
  logic [CARRIERS-1:0] copy_request;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_copy
    hstx_rd_copy u_copy (
      .clk           (unit_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .shift         (loading & step & (carrier == c) & ~filler),
      .in_on         (new_on),
      .in_mod64      (new_mod64),
      .in_version    (new_version),
      .slot          (code),
      .on            (copy_on[c]),
      .mod64         (copy_mod64[c]),
      .version       (copy_version[c]),
      .any_on        (copy_any[c]),
      .clock_request (copy_request[c])
    );
  end

  assign any_on = |copy_any;

  logic       slot_on;
  logic       slot_mod64;
  logic [1:0] slot_version;

  assign slot_on      = ~filler & (loading ? new_on : copy_on[carrier]);
  assign slot_mod64   = loading ? new_mod64 : copy_mod64[carrier];
  assign slot_version = loading ? new_version : copy_version[carrier];

  // ISSUE
  logic       issue_gclk;
  logic       request_gclk;
  logic       group_gclk;
  logic       issue_valid;
  logic [1:0] issue_version;
  logic [1:0] group_carrier;
  logic [1:0] group_index;
  logic [5:0] code_index;

  // 15c + k
  assign code_index = slot - 6'(carrier);

  logic       issue_en;
  logic       request_en;
  logic       group_en;

  assign issue_en   = step & slot_on;
  assign request_en = step | issue_valid;
  assign group_en   = step & group_first;

  // the address and version hold over off slots, which read nothing
  hstx_cg u_cg_issue (
    .clk         (unit_clk),
    .enable      (issue_en),
    .test_enable (scan_en),
    .gclk        (issue_gclk)
  );

  always_ff @(posedge issue_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tti_addr      <= '0;
      issue_version <= '0;
    end else begin
      tti_addr      <= {code_index, word};
      issue_version <= slot_version;
    end
  end

  hstx_cg u_cg_request (
    .clk         (unit_clk),
    .enable      (request_en),
    .test_enable (scan_en),
    .gclk        (request_gclk)
  );

  always_ff @(posedge request_gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      tti_req     <= '0;
    end else begin
      issue_valid <= step;
      tti_req     <= {3{step & slot_on}} & {slot_mod64, 2'b11};
    end
  end

  hstx_cg u_cg_group (
    .clk         (unit_clk),
    .enable      (group_en),
    .test_enable (scan_en),
    .gclk        (group_gclk)
  );

  always_ff @(posedge group_gclk or negedge rst_n) begin
    if (!rst_n) begin
      group_carrier <= '0;
      group_index   <= '0;
    end else begin
      group_carrier <= carrier;
      group_index   <= slot[3:2];
    end
  end

  // ACCESS AND DATA STAGES
  logic       access_gclk;
  logic       access_valid;
  logic       access_on;
  logic       access_mod64;
  logic [1:0] access_version;
  logic       data_gclk;
  logic       data_valid;
  logic       data_on;
  logic       data_mod64;
  logic [1:0] data_version;
  logic       access_en;
  logic       data_en;

  assign access_en = issue_valid | access_valid;
  assign data_en   = access_valid | data_valid;

  hstx_cg u_cg_access (
    .clk         (unit_clk),
    .enable      (access_en),
    .test_enable (scan_en),
    .gclk        (access_gclk)
  );

  always_ff @(posedge access_gclk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid   <= 1'b0;
      access_on      <= 1'b0;
      access_mod64   <= 1'b0;
      access_version <= '0;
    end else begin
      access_valid   <= issue_valid;
      access_on      <= tti_req[0];
      access_mod64   <= tti_req[2];
      access_version <= issue_version;
    end
  end

  hstx_cg u_cg_data (
    .clk         (unit_clk),
    .enable      (data_en),
    .test_enable (scan_en),
    .gclk        (data_gclk)
  );

  always_ff @(posedge data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid   <= 1'b0;
      data_on      <= 1'b0;
      data_mod64   <= 1'b0;
      data_version <= '0;
    end else begin
      data_valid   <= access_valid;
      data_on      <= access_on;
      data_mod64   <= access_mod64;
      data_version <= access_version;
    end
  end

  // MAPPING
  logic [3:0] level_i;
  logic [3:0] level_q;
  logic [7:0] symbol_byte;

  hstx_rd_map u_map (
    .word0   (tti_dout[0][59:0]),
    .word1   (tti_dout[1][59:0]),
    .word2   (tti_dout[2][59:0]),
    .column  (column),
    .mod64   (data_mod64),
    .version (data_version),
    .level_i (level_i),
    .level_q (level_q)
  );

  // off slots get zero levels
  assign symbol_byte = {8{data_on}} & {level_q, level_i};

  // GROUP ASSEMBLY
  logic       landing_gclk;
  logic [1:0] position;             // byte of the word that lands next
  logic       group_any;
  logic       group_end;
  logic       group_hit;
  logic       landing_en;
  logic [3:0] byte_en;

  assign landing_en = data_valid;

  hstx_cg u_cg_landing (
    .clk         (unit_clk),
    .enable      (landing_en),
    .test_enable (scan_en),
    .gclk        (landing_gclk)
  );

  always_ff @(posedge landing_gclk or negedge rst_n) begin
    if (!rst_n) begin
      position  <= '0;
      group_any <= 1'b0;
    end else begin
      position  <= position + 2'd1;
      group_any <= ~group_end & (group_any | data_on);
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_byte
    logic       byte_gclk;
    logic [7:0] value;

    assign byte_en[j] = data_valid & (position == j);

    hstx_cg u_cg_byte (
      .clk         (unit_clk),
      .enable      (byte_en[j]),
      .test_enable (scan_en),
      .gclk        (byte_gclk)
    );

    always_ff @(posedge byte_gclk or negedge rst_n) begin
      if (!rst_n) value <= '0;
      else        value <= symbol_byte;
    end

    assign win_data[8*j +: 8] = value;
  end

  // WINDOW WRITE
  // A group with no slot on writes nothing, because the combiner zeroes off slots.
  assign group_end = data_valid & (position == 2'd3);
  assign group_hit = group_any | data_on;
  assign close_now = (win_req & win_gnt) | (group_end & ~group_hit);

  logic win_en;
  logic win_gclk;
  logic open_en;
  logic open_gclk;

  assign win_en  = (group_end & group_hit) | win_gnt;
  assign open_en = (step & group_first) | close_now;

  hstx_cg u_cg_win (
    .clk         (unit_clk),
    .enable      (win_en),
    .test_enable (scan_en),
    .gclk        (win_gclk)
  );

  hstx_cg u_cg_open (
    .clk         (unit_clk),
    .enable      (open_en),
    .test_enable (scan_en),
    .gclk        (open_gclk)
  );

  always_ff @(posedge win_gclk or negedge rst_n) begin
    if (!rst_n)                      win_req <= 1'b0;
    else if (group_end & group_hit)  win_req <= 1'b1;
    else if (win_gnt)                win_req <= 1'b0;
  end

  always_ff @(posedge open_gclk or negedge rst_n) begin
    if (!rst_n)                      group_open <= 1'b0;
    else if (step & group_first)     group_open <= 1'b1;
    else if (close_now)              group_open <= 1'b0;
  end

  assign win_addr = {word, group_carrier, group_index};

  // UNIT CLOCK REQUEST
  assign unit_request = |{pass_en, set_en, switch_en, walk_en, copy_request, issue_en, request_en,
                          group_en, access_en, data_en, landing_en, byte_en, win_en, open_en};

  // CHECKS
  // a pass must end before the next symbol period starts
  assert property (@(posedge clk) disable iff (!rst_n) pass_start |-> !active && !group_open);
  // a finished group never meets a write still waiting for the port
  assert property (@(posedge clk) disable iff (!rst_n) group_end |-> !win_req);

endmodule
