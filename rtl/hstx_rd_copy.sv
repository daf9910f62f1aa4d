// Readout's copy of one carrier's slot descriptors, shifted in once a TTI.
module hstx_rd_copy
  import hstx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       shift,         // slots arrive in order 0 to 14
  input  logic       in_on,
  input  logic       in_mod64,
  input  logic [1:0] in_version,
  input  logic [3:0] slot,
  output logic       on,
  output logic       mod64,
  output logic [1:0] version,
  output logic       any_on,
  output logic       clock_request  // enable of the gate below, for the unit gate
);

  // REGISTERS
  logic             gclk;
  logic [SLOTS-1:0] on_q;
  logic [SLOTS-1:0] mod64_q;
  logic [SLOTS-1:0] version0_q;
  logic [SLOTS-1:0] version1_q;

  assign clock_request = shift;

  hstx_cg u_cg (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      on_q       <= '0;
      mod64_q    <= '0;
      version0_q <= '0;
      version1_q <= '0;
    end else begin
      on_q       <= {in_on, on_q[SLOTS-1:1]};
      mod64_q    <= {in_mod64, mod64_q[SLOTS-1:1]};
      version0_q <= {in_version[0], version0_q[SLOTS-1:1]};
      version1_q <= {in_version[1], version1_q[SLOTS-1:1]};
    end
  end

  // LOOKUP
  // The walk also visits slot 15, which does not exist and reads as off.
  logic [15:0] on_all;
  logic [15:0] mod64_all;
  logic [15:0] version0_all;
  logic [15:0] version1_all;

  assign on_all       = {1'b0, on_q};
  assign mod64_all    = {1'b0, mod64_q};
  assign version0_all = {1'b0, version0_q};
  assign version1_all = {1'b0, version1_q};

  assign on         = on_all[slot];
  assign mod64      = mod64_all[slot];
  assign version[0] = version0_all[slot];
  assign version[1] = version1_all[slot];
  assign any_on     = |on_q;

endmodule
