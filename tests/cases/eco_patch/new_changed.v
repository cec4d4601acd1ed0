/* Synthesized block after the change */
module eco_block(clk, a, b, c, d, e, scan_en, scan_mode, scan_in, scan_out, y);
  input clk;
  input a;
  input b;
  input c;
  input d;
  input [5:0] e;
  input scan_en;
  input scan_mode;
  input scan_in;
  output scan_out;
  output y;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire gclk;
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (
    .CLK(clk),
    .ENA(c),
    .SE(scan_mode),
    .GCLK(gclk)
  );
  DFFHQNx1_ASAP7_75t_R \ra$_DFF_P_  (
    .CLK(clk),
    .D(a),
    .QN(_00_)
  );
  DFFHQNx1_ASAP7_75t_R \rb$_DFF_P_  (
    .CLK(clk),
    .D(b),
    .QN(_01_)
  );
  OR2x2_ASAP7_75t_R _10_ (
    .A(_00_),
    .B(_01_),
    .Y(_02_)
  );
  DFFHQNx1_ASAP7_75t_R \rc$_DFF_P_  (
    .CLK(clk),
    .D(_02_),
    .QN(_03_)
  );
  DFFHQNx1_ASAP7_75t_R \rd$_DFFE_PP_  (
    .CLK(gclk),
    .D(d),
    .QN(_04_)
  );
  XOR2x2_ASAP7_75t_R _11_ (
    .A(_00_),
    .B(c),
    .Y(_05_)
  );
  DFFHQNx1_ASAP7_75t_R \re$_DFF_P_  (
    .CLK(clk),
    .D(_05_),
    .QN(_06_)
  );
  TIELOx1_ASAP7_75t_R _12_ (
    .L(scan_out)
  );
  INVx1_ASAP7_75t_R _13_ (
    .A(_03_),
    .Y(y)
  );
endmodule
