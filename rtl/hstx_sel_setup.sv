// Block set-up of selection: Ndata, Nt of the three streams, Nr and Nc, with a serial divider.
module hstx_sel_setup
  import hstx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [3:0]              index,
  input  logic [BLOCKS-1:0]       nt_user_valid,
  input  user_desc_t [BLOCKS-1:0] nt_user,
  input  logic                    clear,         // commit or abort
  input  logic                    consume,       // the block's selection starts
  output logic                    ready,
  output logic [15:0]             nsys,
  output logic [15:0]             np1,
  output logic [15:0]             np2,
  output logic                    s,
  output logic                    r,
  output logic                    rep_blk,
  output block_info_t             info,
  output logic                    clock_request
);

  typedef enum logic [2:0] {
    IDLE,
    SIZES,
    SPLIT,
    MULTIPLY,
    DIVIDE,
    ROWS
  } phase_t;

  phase_t      phase;
  logic [3:0]  count;
  logic [3:0]  first;
  logic        mod64;
  logic [3:0]  block;
  logic        last;
  logic [15:0] ndata;
  logic [12:0] ncol;
  logic [16:0] npar;                             // Np1 + Np2
  logic [16:0] ntotal;
  logic [16:0] divisor;                          // Nsys + 2 Np1
  logic [31:0] acc;
  logic [17:0] rest;
  logic [3:0]  cnt;
  logic [15:0] nt_sys;
  logic [2:0]  nr;

  // DESCRIPTOR
  user_desc_t  desc;
  logic [15:0] later;
  logic        desc_clk;

  assign desc = nt_user[index];

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      later[b] = nt_user_valid[b] & (4'(b) > index);
    end
  end

  hstx_cg u_cg_desc (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (desc_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      nsys  <= '0;
      np1   <= '0;
      np2   <= '0;
      s     <= 1'b0;
      r     <= 1'b0;
      mod64 <= 1'b0;
      count <= '0;
      first <= '0;
      block <= '0;
      last  <= 1'b0;
    end else begin
      nsys  <= desc.nsys;
      np1   <= desc.np1;
      np2   <= desc.np2;
      s     <= desc.s;
      r     <= desc.r;
      mod64 <= desc.mod64;
      count <= desc.count;
      first <= desc.first;
      block <= index;
      last  <= ~|later;
    end
  end

  // ARITHMETIC
  logic [15:0] ndata_calc;
  logic [12:0] ncol_calc;
  logic [15:0] nt_punct;
  logic [31:0] acc_mul;
  logic [18:0] rest_shift;
  logic [18:0] rest_diff;
  logic [15:0] rows_div;
  logic [16:0] rows_diff;

  // 1,920 P = 2,048 P - 128 P and 2,880 P = 2,048 P + 512 P + 256 P + 64 P
  assign ndata_calc = mod64 ? (16'(count) << 11) + (16'(count) << 9) + (16'(count) << 8) + (16'(count) << 6)
                            : (16'(count) << 11) - (16'(count) << 7);
  assign ncol_calc  = (13'(count) << 9) - (13'(count) << 5);

  always_comb begin
    if (s) begin
      nt_punct = (nsys < ndata) ? nsys : ndata;
    end else begin
      nt_punct = (17'(ndata) > npar) ? ndata - 16'(npar) : 16'd0;
    end
  end

  // Nsys x Ndata, multiplier bits from the top
  assign acc_mul = {acc[30:0], 1'b0} + (nsys[4'd15 - cnt] ? 32'(ndata) : 32'd0);

  // restoring division by N, quotient bits shifted into acc[15:0]
  assign rest_shift = {rest, acc[15]};
  assign rest_diff  = rest_shift - 19'(divisor);

  // Nr = Nt,sys div Ncol, at most 6
  assign rows_div  = 16'(ncol) << (2'd2 - cnt[1:0]);
  assign rows_diff = {1'b0, rest[15:0]} - {1'b0, rows_div};

  // SEQUENCE
  logic run_en;
  logic run_clk;

  assign run_en = start | clear | (phase != IDLE);

  hstx_cg u_cg_run (
    .clk         (clk),
    .enable      (run_en),
    .test_enable (scan_en),
    .gclk        (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= IDLE;
      ndata   <= '0;
      ncol    <= '0;
      npar    <= '0;
      ntotal  <= '0;
      divisor <= '0;
      rep_blk <= 1'b0;
      acc     <= '0;
      rest    <= '0;
      cnt     <= '0;
      nt_sys  <= '0;
      nr      <= '0;
    end else if (clear) begin
      phase <= IDLE;
    end else if (start) begin
      phase <= SIZES;
    end else begin
      case (phase)
        SIZES: begin
          ndata  <= ndata_calc;
          ncol   <= ncol_calc;
          npar   <= 17'(np1) + 17'(np2);
          ntotal <= 17'(nsys) + 17'(np1) + 17'(np2);
          divisor <= 17'(nsys) + {np1, 1'b0};
          phase  <= SPLIT;
        end
        SPLIT: begin
          rep_blk <= 17'(ndata) > ntotal;
          acc     <= '0;
          cnt     <= '0;
          if (17'(ndata) > ntotal) begin
            phase <= MULTIPLY;
          end else begin
            nt_sys <= nt_punct;
            rest   <= 18'(nt_punct);
            phase  <= ROWS;
          end
        end
        MULTIPLY: begin
          // the upper half of the product is below N, because the quotient is below Ndata
          acc  <= acc_mul;
          rest <= 18'(acc_mul[31:16]);
          cnt  <= cnt + 4'd1;
          if (cnt == 4'd15) begin
            phase <= DIVIDE;
          end
        end
        DIVIDE: begin
          cnt <= cnt + 4'd1;
          acc <= {acc[31:16], acc[14:0], ~rest_diff[18]};
          if (cnt == 4'd15) begin
            nt_sys <= {acc[14:0], ~rest_diff[18]};
            rest   <= 18'({acc[14:0], ~rest_diff[18]});
            phase  <= ROWS;
          end else if (rest_diff[18]) begin
            rest <= rest_shift[17:0];
          end else begin
            rest <= rest_diff[17:0];
          end
        end
        ROWS: begin
          cnt <= cnt + 4'd1;
          if (!rows_diff[16]) begin
            rest <= 18'(rows_diff);
          end
          nr <= {nr[1:0], ~rows_diff[16]};
          if (cnt == 4'd2) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // READY
  logic ready_en;
  logic ready_clk;

  assign ready_en = clear | start | consume | ((phase == ROWS) && (cnt == 4'd2));

  hstx_cg u_cg_ready (
    .clk         (clk),
    .enable      (ready_en),
    .test_enable (scan_en),
    .gclk        (ready_clk)
  );

  always_ff @(posedge ready_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (clear | start | consume) begin
      ready <= 1'b0;
    end else if (phase == ROWS && cnt == 4'd2) begin
      ready <= 1'b1;
    end
  end

  assign clock_request = |{start, run_en, ready_en};

  // BLOCK RECORD
  assign info.last    = last;
  assign info.carrier = block[3:2];
  assign info.user    = block[1:0];
  assign info.mod64   = mod64;
  assign info.count   = count;
  assign info.first   = first;
  assign info.nt_sys  = nt_sys;
  assign info.nt_par  = ndata - nt_sys;
  assign info.nr      = nr;
  assign info.nc      = rest[12:0];

endmodule
