// Two-clock launch-off-capture case, ASAP7 RVT cells
module loc_clocks (clk,
    pclk,
    scan_en,
    test_mode,
    din,
    scan_in,
    scan_out);
  input clk;
  input pclk;
  input scan_en;
  input test_mode;
  input din;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire c0_qn;
  wire c1_qn;
  wire c2_qn;
  wire c3_qn;
  wire p0_qn;
  wire c0_d;
  wire c1_d;
  wire c2_d;
  wire c3_d;
  wire p0_d;
  wire p1_d;
  wire mode_n;
  wire x;
  wire x_gated;
  wire mix;

  // Chain 0, clk
  SDFHx1_ASAP7_75t_R c0_reg (.CLK(clk),
    .QN(c0_qn),
    .D(c0_d),
    .SE(scan_en),
    .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R c1_reg (.CLK(clk),
    .QN(c1_qn),
    .D(c1_d),
    .SE(scan_en),
    .SI(c0_qn));
  SDFHx1_ASAP7_75t_R c2_reg (.CLK(clk),
    .QN(c2_qn),
    .D(c2_d),
    .SE(scan_en),
    .SI(c1_qn));
  SDFHx1_ASAP7_75t_R c3_reg (.CLK(clk),
    .QN(scan_out[0]),
    .D(c3_d),
    .SE(scan_en),
    .SI(c2_qn));

  // Chain 1, pclk
  SDFHx1_ASAP7_75t_R p0_reg (.CLK(pclk),
    .QN(p0_qn),
    .D(p0_d),
    .SE(scan_en),
    .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R p1_reg (.CLK(pclk),
    .QN(scan_out[1]),
    .D(p1_d),
    .SE(scan_en),
    .SI(p0_qn));

  // clk logic
  XOR2x2_ASAP7_75t_R c0_next (.A(c1_qn),
    .B(din),
    .Y(c0_d));
  OR2x2_ASAP7_75t_R c1_next (.A(c0_qn),
    .B(c2_qn),
    .Y(c1_d));
  AND2x2_ASAP7_75t_R mix_gate (.A(c1_qn),
    .B(c2_qn),
    .Y(mix));
  XOR2x2_ASAP7_75t_R c3_next (.A(mix),
    .B(c0_qn),
    .Y(c3_d));

  // x: clk path closed in test mode, so only pclk tests it
  INVx1_ASAP7_75t_R mode_inv (.A(test_mode),
    .Y(mode_n));
  AND2x2_ASAP7_75t_R x_gate (.A(c0_qn),
    .B(p0_qn),
    .Y(x));
  AND2x2_ASAP7_75t_R x_block (.A(x),
    .B(mode_n),
    .Y(x_gated));
  OR2x2_ASAP7_75t_R c2_next (.A(x_gated),
    .B(c1_qn),
    .Y(c2_d));
  BUFx2_ASAP7_75t_R p0_next (.A(c2_qn),
    .Y(p0_d));
  BUFx2_ASAP7_75t_R p1_next (.A(x),
    .Y(p1_d));
endmodule
