// Placed and routed block with scan
module eco_block (clk,
    a,
    b,
    c,
    d,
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
 input d;
 input [5:0] e;
 input scan_en;
 input scan_mode;
 input scan_in;
 output scan_out;
 output y;

 wire clknet_0_clk;
 wire gated_clk;
 wire port_buffer_a;
 wire port_buffer_b;
 wire port_buffer_c;
 wire port_buffer_scan_en;
 wire ra_qn;
 wire rb_qn;
 wire rc_qn;
 wire rd_qn;
 wire both;
 wire both_hold;
 wire lock_q;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(port_buffer_c),
    .SE(scan_mode),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R input1 (.A(a),
    .Y(port_buffer_a));
 BUFx2_ASAP7_75t_R input2 (.A(b),
    .Y(port_buffer_b));
 BUFx2_ASAP7_75t_R input3 (.A(c),
    .Y(port_buffer_c));
 BUFx2_ASAP7_75t_R input4 (.A(scan_en),
    .Y(port_buffer_scan_en));
 SDFHx1_ASAP7_75t_R \ra$_DFF_P_  (.CLK(clknet_0_clk),
    .D(port_buffer_a),
    .SE(port_buffer_scan_en),
    .SI(scan_in),
    .QN(ra_qn));
 SDFHx1_ASAP7_75t_R \rb$_DFF_P_  (.CLK(clknet_0_clk),
    .D(port_buffer_b),
    .SE(port_buffer_scan_en),
    .SI(ra_qn),
    .QN(rb_qn));
 AND2x2_ASAP7_75t_R _07_ (.A(ra_qn),
    .B(rb_qn),
    .Y(both));
 HB1xp67_ASAP7_75t_R hold1 (.A(both),
    .Y(both_hold));
 SDFHx1_ASAP7_75t_R \rc$_DFF_P_  (.CLK(clknet_0_clk),
    .D(both_hold),
    .SE(port_buffer_scan_en),
    .SI(rb_qn),
    .QN(rc_qn));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(clknet_0_clk),
    .D(rc_qn),
    .Q(lock_q));
 SDFHx1_ASAP7_75t_R \rd$_DFFE_PP_  (.CLK(gated_clk),
    .D(d),
    .SE(port_buffer_scan_en),
    .SI(lock_q),
    .QN(rd_qn));
 BUFx2_ASAP7_75t_R output1 (.A(rd_qn),
    .Y(scan_out));
 INVx1_ASAP7_75t_R _08_ (.A(rc_qn),
    .Y(y));
endmodule
