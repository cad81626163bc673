// ============================================================================
// scan_gate_enable.v
// Scan netlist whose clock gate has its test enable tied low
// ============================================================================

// Chains 0 to 29 hold one flop each, chain 30 two flops behind a clock gate
// and chain 31 one ring_clk flop. The gate of chain 30 takes SE from a tie
// cell, so that its registers shift only while the functional enable is high.

module sav (clk, ring_clk, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input test_mode;
 input [31:0] scan_in;
 output [31:0] scan_out;

 wire low;
 wire gated_clk;
 wire stage;

 TIELOx1_ASAP7_75t_R tie (.L(low));

 SDFHx1_ASAP7_75t_R flop_0  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]),  .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R flop_1  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]),  .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R flop_2  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]),  .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R flop_3  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]),  .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R flop_4  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[4]),  .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R flop_5  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[5]),  .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R flop_6  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[6]),  .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R flop_7  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[7]),  .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R flop_8  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[8]),  .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R flop_9  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[9]),  .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R flop_10 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R flop_11 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R flop_12 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R flop_13 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R flop_14 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R flop_15 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
 SDFHx1_ASAP7_75t_R flop_16 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[16]), .QN(scan_out[16]));
 SDFHx1_ASAP7_75t_R flop_17 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[17]), .QN(scan_out[17]));
 SDFHx1_ASAP7_75t_R flop_18 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[18]), .QN(scan_out[18]));
 SDFHx1_ASAP7_75t_R flop_19 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[19]), .QN(scan_out[19]));
 SDFHx1_ASAP7_75t_R flop_20 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[20]), .QN(scan_out[20]));
 SDFHx1_ASAP7_75t_R flop_21 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[21]), .QN(scan_out[21]));
 SDFHx1_ASAP7_75t_R flop_22 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[22]), .QN(scan_out[22]));
 SDFHx1_ASAP7_75t_R flop_23 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[23]), .QN(scan_out[23]));
 SDFHx1_ASAP7_75t_R flop_24 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[24]), .QN(scan_out[24]));
 SDFHx1_ASAP7_75t_R flop_25 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[25]), .QN(scan_out[25]));
 SDFHx1_ASAP7_75t_R flop_26 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[26]), .QN(scan_out[26]));
 SDFHx1_ASAP7_75t_R flop_27 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[27]), .QN(scan_out[27]));
 SDFHx1_ASAP7_75t_R flop_28 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[28]), .QN(scan_out[28]));
 SDFHx1_ASAP7_75t_R flop_29 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[29]), .QN(scan_out[29]));

 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R flop_30a (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[30]), .QN(stage));
 SDFHx1_ASAP7_75t_R flop_30b (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(stage),        .QN(scan_out[30]));

 SDFHx1_ASAP7_75t_R flop_31 (.CLK(ring_clk), .D(low), .SE(scan_en), .SI(scan_in[31]), .QN(scan_out[31]));
endmodule
