// Placed and routed block with a wide capture enable
module eco_block (clk,
    a,
    b,
    c,
    e,
    scan_en,
    scan_mode,
    scan_in,
    scan_out,
    y);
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

 wire clknet_0_clk;
 wire port_buffer_a;
 wire port_buffer_b;
 wire port_buffer_scan_en;
 wire capture;
 wire capture_buffered;
 wire hold_0_qn;
 wire hold_1_qn;
 wire hold_2_qn;
 wire hold_3_qn;
 wire hold_4_qn;
 wire hold_5_qn;
 wire hold_0_next;
 wire hold_1_next;
 wire hold_2_next;
 wire hold_3_next;
 wire hold_4_next;
 wire hold_5_next;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R input1 (.A(a),
    .Y(port_buffer_a));
 BUFx2_ASAP7_75t_R input2 (.A(b),
    .Y(port_buffer_b));
 BUFx2_ASAP7_75t_R input3 (.A(scan_en),
    .Y(port_buffer_scan_en));
 AND2x2_ASAP7_75t_R _20_ (.A(port_buffer_a),
    .B(port_buffer_b),
    .Y(capture));
 BUFx4_ASAP7_75t_R rebuffer1 (.A(capture),
    .Y(capture_buffered));
 AND2x2_ASAP7_75t_R _21_ (.A(capture_buffered),
    .B(e[0]),
    .Y(hold_0_next));
 SDFHx1_ASAP7_75t_R \hold[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(hold_0_next),
    .SE(port_buffer_scan_en),
    .SI(scan_in),
    .QN(hold_0_qn));
 AND2x2_ASAP7_75t_R _22_ (.A(capture_buffered),
    .B(e[1]),
    .Y(hold_1_next));
 SDFHx1_ASAP7_75t_R \hold[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(hold_1_next),
    .SE(port_buffer_scan_en),
    .SI(hold_0_qn),
    .QN(hold_1_qn));
 AND2x2_ASAP7_75t_R _23_ (.A(capture_buffered),
    .B(e[2]),
    .Y(hold_2_next));
 SDFHx1_ASAP7_75t_R \hold[2]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(hold_2_next),
    .SE(port_buffer_scan_en),
    .SI(hold_1_qn),
    .QN(hold_2_qn));
 AND2x2_ASAP7_75t_R _24_ (.A(capture_buffered),
    .B(e[3]),
    .Y(hold_3_next));
 SDFHx1_ASAP7_75t_R \hold[3]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(hold_3_next),
    .SE(port_buffer_scan_en),
    .SI(hold_2_qn),
    .QN(hold_3_qn));
 AND2x2_ASAP7_75t_R _25_ (.A(capture_buffered),
    .B(e[4]),
    .Y(hold_4_next));
 SDFHx1_ASAP7_75t_R \hold[4]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(hold_4_next),
    .SE(port_buffer_scan_en),
    .SI(hold_3_qn),
    .QN(hold_4_qn));
 AND2x2_ASAP7_75t_R _26_ (.A(capture_buffered),
    .B(e[5]),
    .Y(hold_5_next));
 SDFHx1_ASAP7_75t_R \hold[5]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(hold_5_next),
    .SE(port_buffer_scan_en),
    .SI(hold_4_qn),
    .QN(hold_5_qn));
 BUFx2_ASAP7_75t_R output1 (.A(hold_5_qn),
    .Y(scan_out));
 INVx1_ASAP7_75t_R _27_ (.A(hold_0_qn),
    .Y(y));
endmodule
