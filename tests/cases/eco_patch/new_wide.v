/* Synthesized block after the change */
module eco_block(clk, a, b, c, e, scan_en, scan_mode, scan_in, scan_out, y);
  input clk;
  input a;
  input b;
  input c;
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
  wire _07_;
  wire _08_;
  wire _09_;
  wire _10_;
  wire _11_;
  wire _12_;
  wire _13_;
  DFFHQNx1_ASAP7_75t_R \behind$_DFF_P_  (
    .CLK(clk),
    .D(c),
    .QN(_00_)
  );
  AND3x1_ASAP7_75t_R _20_ (
    .A(a),
    .B(b),
    .C(_00_),
    .Y(_01_)
  );
  AND2x2_ASAP7_75t_R _21_ (
    .A(_01_),
    .B(e[0]),
    .Y(_02_)
  );
  DFFHQNx1_ASAP7_75t_R \hold[0]$_DFF_P_  (
    .CLK(clk),
    .D(_02_),
    .QN(_08_)
  );
  AND2x2_ASAP7_75t_R _22_ (
    .A(_01_),
    .B(e[1]),
    .Y(_03_)
  );
  DFFHQNx1_ASAP7_75t_R \hold[1]$_DFF_P_  (
    .CLK(clk),
    .D(_03_),
    .QN(_09_)
  );
  AND2x2_ASAP7_75t_R _23_ (
    .A(_01_),
    .B(e[2]),
    .Y(_04_)
  );
  DFFHQNx1_ASAP7_75t_R \hold[2]$_DFF_P_  (
    .CLK(clk),
    .D(_04_),
    .QN(_10_)
  );
  AND2x2_ASAP7_75t_R _24_ (
    .A(_01_),
    .B(e[3]),
    .Y(_05_)
  );
  DFFHQNx1_ASAP7_75t_R \hold[3]$_DFF_P_  (
    .CLK(clk),
    .D(_05_),
    .QN(_11_)
  );
  AND2x2_ASAP7_75t_R _25_ (
    .A(_01_),
    .B(e[4]),
    .Y(_06_)
  );
  DFFHQNx1_ASAP7_75t_R \hold[4]$_DFF_P_  (
    .CLK(clk),
    .D(_06_),
    .QN(_12_)
  );
  AND2x2_ASAP7_75t_R _26_ (
    .A(_01_),
    .B(e[5]),
    .Y(_07_)
  );
  DFFHQNx1_ASAP7_75t_R \hold[5]$_DFF_P_  (
    .CLK(clk),
    .D(_07_),
    .QN(_13_)
  );
  TIELOx1_ASAP7_75t_R _27_ (
    .L(scan_out)
  );
  INVx1_ASAP7_75t_R _28_ (
    .A(_08_),
    .Y(y)
  );
endmodule
