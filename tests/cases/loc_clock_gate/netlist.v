// Register clock gate case, enable from two clk flops, ASAP7 RVT cells
module loc_clock_gate (clk,
    scan_en,
    din,
    scan_in,
    scan_out);
  input clk;
  input scan_en;
  input din;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire e_qn;
  wire f_qn;
  wire g0_qn;
  wire enable;
  wire gclk;
  wire gclk_leaf;
  wire e_d;
  wire f_d;
  wire a_d;
  wire g0_d;
  wire g1_d;

  // Register clock gate
  AND2x2_ASAP7_75t_R enable_gate (.A(e_qn),
    .B(f_qn),
    .Y(enable));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gclk));
  BUFx2_ASAP7_75t_R gclk_buf (.A(gclk),
    .Y(gclk_leaf));

  // Chain 0, clk
  SDFHx1_ASAP7_75t_R e_reg (.CLK(clk),
    .QN(e_qn),
    .D(e_d),
    .SE(scan_en),
    .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R f_reg (.CLK(clk),
    .QN(f_qn),
    .D(f_d),
    .SE(scan_en),
    .SI(e_qn));
  SDFHx1_ASAP7_75t_R a_reg (.CLK(clk),
    .QN(scan_out[0]),
    .D(a_d),
    .SE(scan_en),
    .SI(f_qn));

  // Chain 1, behind the clock gate
  SDFHx1_ASAP7_75t_R g0_reg (.CLK(gclk_leaf),
    .QN(g0_qn),
    .D(g0_d),
    .SE(scan_en),
    .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R g1_reg (.CLK(gclk_leaf),
    .QN(scan_out[1]),
    .D(g1_d),
    .SE(scan_en),
    .SI(g0_qn));

  // Logic
  XOR2x2_ASAP7_75t_R e_next (.A(din),
    .B(scan_out[0]),
    .Y(e_d));
  BUFx2_ASAP7_75t_R f_next (.A(e_qn),
    .Y(f_d));
  XOR2x2_ASAP7_75t_R a_next (.A(g0_qn),
    .B(f_qn),
    .Y(a_d));
  XOR2x2_ASAP7_75t_R g0_next (.A(scan_out[0]),
    .B(scan_out[1]),
    .Y(g0_d));
  BUFx2_ASAP7_75t_R g1_next (.A(g0_qn),
    .Y(g1_d));
endmodule
