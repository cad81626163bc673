// ============================================================================
// two_registers.v
// Two port registers behind one clock buffer
// ============================================================================

module two_registers (clk, d, q);
 input clk;
 input d;
 output q;

 wire clk_buffered;
 wire stage;
 wire stage_n;
 wire q_n;

 BUFx4_ASAP7_75t_R     u_clock_buffer (.A(clk), .Y(clk_buffered));
 DFFHQNx1_ASAP7_75t_R  u_first        (.CLK(clk_buffered), .D(d), .QN(stage_n));
 INVx1_ASAP7_75t_R     u_invert       (.A(stage_n), .Y(stage));
 DFFHQNx1_ASAP7_75t_R  u_last         (.CLK(clk_buffered), .D(stage), .QN(q_n));
 INVx2_ASAP7_75t_R     u_output       (.A(q_n), .Y(q));
endmodule
