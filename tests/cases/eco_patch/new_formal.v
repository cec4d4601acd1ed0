/* Synthesized block with a term too rare for random vectors */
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
  wire _07_;
  wire _08_;
  wire _09_;
  wire _14_;
  wire _18_;
  wire _19_;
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
  NAND2x1_ASAP7_75t_R _10_ (
    .A(_00_),
    .B(_01_),
    .Y(_07_)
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
  INVx1_ASAP7_75t_R _11_ (
    .A(_07_),
    .Y(_08_)
  );
  AND3x1_ASAP7_75t_R _15_ (
    .A(e[0]),
    .B(e[1]),
    .C(e[2]),
    .Y(_09_)
  );
  AND4x1_ASAP7_75t_R _16_ (
    .A(_09_),
    .B(e[3]),
    .C(e[4]),
    .D(e[5]),
    .Y(_14_)
  );
  AND4x1_ASAP7_75t_R _21_ (
    .A(_14_),
    .B(a),
    .C(b),
    .D(c),
    .Y(_18_)
  );
  AND3x1_ASAP7_75t_R _20_ (
    .A(_18_),
    .B(d),
    .C(_04_),
    .Y(_19_)
  );
  OR2x2_ASAP7_75t_R _17_ (
    .A(_08_),
    .B(_19_),
    .Y(_02_)
  );
  TIELOx1_ASAP7_75t_R _12_ (
    .L(scan_out)
  );
  INVx1_ASAP7_75t_R _13_ (
    .A(_03_),
    .Y(y)
  );
endmodule
