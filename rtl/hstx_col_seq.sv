// Bit-collection sequencer that turns block records into the lane pattern of every cycle.
module hstx_col_seq
  import hstx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,          // commit or abort
  input  logic             go,             // the data stage takes the pattern
  input  logic             blk_valid,
  output logic             blk_ready,
  input  block_info_t      blk_info,
  output logic             pat_valid,
  output logic [LANES-1:0] pat_sys,        // lane takes the next systematic bit
  output logic             pat_phase,      // the next parity bit is a parity 1 bit
  output logic [3:0]       pat_take_sys,
  output logic [2:0]       pat_take_p1,
  output logic [2:0]       pat_take_p2,
  output logic             pat_group_end,
  output logic             pat_block_end,
  output logic [9:0]       grp_addr,       // TTI-buffer word of the group that ends
  output logic [3:0]       grp_lane,       // lane of its last bit
  output logic             grp_mod64,
  output logic [3:0]       grp_block,
  output logic             grp_block_end,
  output logic             grp_last,
  output logic             clock_request
);

  localparam logic [7:0] GROUP16 = 8'd120;   // bits of 30 columns
  localparam logic [7:0] GROUP64 = 8'd180;

  // RECORD BUFFER
  logic        next_valid_q;
  logic        next_last_q;
  logic [1:0]  next_carrier_q;
  logic [1:0]  next_user_q;
  logic        next_mod64_q;
  logic [3:0]  next_count_q;
  logic [3:0]  next_first_q;
  logic [2:0]  next_nr_q;
  logic [12:0] next_nc_q;
  logic        accept;
  logic        next_clk;
  logic        next_en;

  assign blk_ready = ~next_valid_q & ~flush;
  assign accept    = blk_valid & blk_ready;
  assign next_en   = accept;

  hstx_cg u_cg_next (
    .clk         (clk),
    .enable      (next_en),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_last_q    <= 1'b0;
      next_carrier_q <= '0;
      next_user_q    <= '0;
      next_mod64_q   <= 1'b0;
      next_count_q   <= '0;
      next_first_q   <= '0;
      next_nr_q      <= '0;
      next_nc_q      <= '0;
    end else begin
      next_last_q    <= blk_info.last;
      next_carrier_q <= blk_info.carrier;
      next_user_q    <= blk_info.user;
      next_mod64_q   <= blk_info.mod64;
      next_count_q   <= blk_info.count;
      next_first_q   <= blk_info.first;
      next_nr_q      <= blk_info.nr;
      next_nc_q      <= blk_info.nc;
    end
  end

  // CONTROL
  logic active_q;
  logic advance;
  logic load;
  logic block_end;

  assign advance = active_q & (~pat_valid | go);
  assign load    = next_valid_q & (~active_q | (advance & block_end));

  logic next_valid_next;
  logic active_next;
  logic pat_valid_next;
  logic control_en;
  logic control_clk;

  always_comb begin
    next_valid_next = next_valid_q;
    active_next     = active_q;
    pat_valid_next  = pat_valid;
    if (flush) begin
      next_valid_next = 1'b0;
      active_next     = 1'b0;
      pat_valid_next  = 1'b0;
    end else begin
      if (accept) next_valid_next = 1'b1;
      else if (load) next_valid_next = 1'b0;

      if (load) active_next = 1'b1;
      else if (advance & block_end) active_next = 1'b0;

      if (advance) pat_valid_next = 1'b1;
      else if (go) pat_valid_next = 1'b0;
    end
  end

  assign control_en = {next_valid_next, active_next, pat_valid_next} != {next_valid_q, active_q, pat_valid};

  hstx_cg u_cg_control (
    .clk         (clk),
    .enable      (control_en),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      active_q     <= 1'b0;
      pat_valid    <= 1'b0;
    end else begin
      next_valid_q <= next_valid_next;
      active_q     <= active_next;
      pat_valid    <= pat_valid_next;
    end
  end

  // BLOCK PARAMETERS
  logic       mod64_q;
  logic [2:0] nr_q;
  logic [3:0] block_q;
  logic       last_q;
  logic       param_clk;
  logic       param_en;

  assign param_en = load;

  hstx_cg u_cg_param (
    .clk         (clk),
    .enable      (param_en),
    .test_enable (scan_en),
    .gclk        (param_clk)
  );

  always_ff @(posedge param_clk or negedge rst_n) begin
    if (!rst_n) begin
      mod64_q <= 1'b0;
      nr_q    <= '0;
      block_q <= '0;
      last_q  <= 1'b0;
    end else begin
      mod64_q <= next_mod64_q;
      nr_q    <= next_nr_q;
      block_q <= {next_carrier_q, next_user_q};
      last_q  <= next_last_q;
    end
  end

  // POSITION
  logic [2:0]  row_q;         // row of lane 0 in its column
  logic [12:0] long_cols_q;   // columns left that hold Nr + 1 systematic bits
  logic [7:0]  group_bit_q;   // bit of lane 0 within its group of 30 columns
  logic [3:0]  word_q;        // row pair of the group within its code
  logic [3:0]  codes_left_q;  // codes of the block after this one
  logic [5:0]  code_q;        // TTI-buffer code, 15 c + slot
  logic        phase_q;       // parity bits so far are odd
  logic        state_clk;

  // LANE PATTERN
  logic [LANES-1:0] lane_sys;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] sys_mask;
  logic [LANES-1:0] par_mask;
  logic [7:0]       group_size;
  logic             group_end;
  logic             code_end;
  logic [7:0]       end_bit;
  logic [3:0]       end_lane;
  logic [3:0]       take_sys;
  logic [3:0]       take_par;
  logic [2:0]       take_p2;
  logic [2:0]       take_p1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [4:0] position;
      logic [2:0] lane_row;
      logic [2:0] lane_col;
      logic       long_col;
      position = 5'(row_q) + 5'(l);
      if (mod64_q) begin
        lane_row = 3'(position % 5'd6);
        lane_col = 3'(position / 5'd6);
      end else begin
        lane_row = 3'(position % 5'd4);
        lane_col = 3'(position / 5'd4);
      end
      long_col    = long_cols_q > 13'(lane_col);
      lane_sys[l] = (lane_row < nr_q) | (long_col & (lane_row == nr_q));
    end
  end

  assign group_size = mod64_q ? GROUP64 : GROUP16;
  assign group_end  = group_bit_q >= group_size - 8'(LANES);
  assign end_bit    = group_size - 8'd1 - group_bit_q;
  assign end_lane   = end_bit[3:0];
  assign code_end   = group_end & (word_q == 4'd15);
  assign block_end  = code_end & (codes_left_q == 4'd0);

  // the last cycle of a block ends at its last bit, so every block starts on lane 0
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l] = ~block_end | (4'(l) <= end_lane);
    end
  end

  assign sys_mask = lane_sys & lane_valid;
  assign par_mask = ~lane_sys & lane_valid;

  always_comb begin
    take_sys = '0;
    take_par = '0;
    for (int l = 0; l < LANES; l++) begin
      take_sys = take_sys + 4'(sys_mask[l]);
      take_par = take_par + 4'(par_mask[l]);
    end
  end

  // parity 2 first after an even count
  assign take_p2 = phase_q ? 3'(take_par >> 1) : 3'((take_par + 4'd1) >> 1);
  assign take_p1 = 3'(take_par) - take_p2;

  // NEXT POSITION
  logic [4:0]  step;
  logic [2:0]  step_row;
  logic [2:0]  step_cols;
  logic [12:0] long_left;
  logic [7:0]  group_next;
  logic [5:0]  start_code;

  assign step = 5'(row_q) + 5'(LANES);

  always_comb begin
    if (mod64_q) begin
      step_row  = 3'(step % 5'd6);
      step_cols = 3'(step / 5'd6);
    end else begin
      step_row  = 3'(step % 5'd4);
      step_cols = 3'(step / 5'd4);
    end
  end

  assign long_left  = (long_cols_q > 13'(step_cols)) ? long_cols_q - 13'(step_cols) : 13'd0;
  assign group_next = group_end ? group_bit_q + 8'(LANES) - group_size : group_bit_q + 8'(LANES);
  assign start_code = {next_carrier_q, 4'd0} - 6'(next_carrier_q) + 6'(next_first_q);

  logic state_en;

  assign state_en = advance | load;

  hstx_cg u_cg_state (
    .clk         (clk),
    .enable      (state_en),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q        <= '0;
      long_cols_q  <= '0;
      group_bit_q  <= '0;
      word_q       <= '0;
      codes_left_q <= '0;
      code_q       <= '0;
      phase_q      <= 1'b0;
    end else if (load) begin
      row_q        <= '0;
      long_cols_q  <= next_nc_q;
      group_bit_q  <= '0;
      word_q       <= '0;
      codes_left_q <= next_count_q - 4'd1;
      code_q       <= start_code;
      phase_q      <= 1'b0;
    end else begin
      row_q        <= step_row;
      long_cols_q  <= long_left;
      group_bit_q  <= group_next;
      word_q       <= word_q + 4'(group_end);
      codes_left_q <= codes_left_q - 4'(code_end);
      code_q       <= code_q + 6'(code_end);
      phase_q      <= phase_q ^ take_par[0];
    end
  end

  // PATTERN REGISTER
  logic pat_clk;
  logic pat_en;

  assign pat_en = advance;

  hstx_cg u_cg_pat (
    .clk         (clk),
    .enable      (pat_en),
    .test_enable (scan_en),
    .gclk        (pat_clk)
  );

  always_ff @(posedge pat_clk or negedge rst_n) begin
    if (!rst_n) begin
      pat_sys       <= '0;
      pat_phase     <= 1'b0;
      pat_take_sys  <= '0;
      pat_take_p1   <= '0;
      pat_take_p2   <= '0;
      pat_group_end <= 1'b0;
      pat_block_end <= 1'b0;
    end else begin
      pat_sys       <= sys_mask;
      pat_phase     <= phase_q;
      pat_take_sys  <= take_sys;
      pat_take_p1   <= take_p1;
      pat_take_p2   <= take_p2;
      pat_group_end <= group_end;
      pat_block_end <= block_end;
    end
  end

  // GROUP REGISTER
  // Held from the pattern of a group's end until its word is written, which is
  // safe because the next group ends at least 120 / LANES cycles later.
  logic grp_clk;
  logic grp_en;

  assign grp_en = advance & group_end;

  hstx_cg u_cg_grp (
    .clk         (clk),
    .enable      (grp_en),
    .test_enable (scan_en),
    .gclk        (grp_clk)
  );

  always_ff @(posedge grp_clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_addr      <= '0;
      grp_lane      <= '0;
      grp_mod64     <= 1'b0;
      grp_block     <= '0;
      grp_block_end <= 1'b0;
      grp_last      <= 1'b0;
    end else begin
      grp_addr      <= {code_q, word_q};
      grp_lane      <= end_lane;
      grp_mod64     <= mod64_q;
      grp_block     <= block_q;
      grp_block_end <= block_end;
      grp_last      <= last_q;
    end
  end

  assign clock_request = |{next_en, control_en, param_en, state_en, pat_en, grp_en};

  // CHECKS
  // collection takes Nt,sys and Nt,p1 + Nt,p2 from Nr, Nc and the code count alone
  a_record : assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> ((32'(blk_info.nt_sys) == 32'(blk_info.nr) * 32'd480 * 32'(blk_info.count) + 32'(blk_info.nc))
            && (32'(blk_info.nt_sys) + 32'(blk_info.nt_par)
                == 32'(blk_info.count) * (blk_info.mod64 ? 32'd2880 : 32'd1920))));
  a_take_sum : assert property (@(posedge clk) disable iff (!rst_n)
    advance |-> (take_sys + take_par <= 4'(LANES)));
  a_row : assert property (@(posedge clk) disable iff (!rst_n)
    active_q |-> (row_q < (mod64_q ? 3'd6 : 3'd4)));

endmodule
