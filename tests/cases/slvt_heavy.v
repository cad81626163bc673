// ============================================================================
// slvt_heavy.v
// Netlist in which two of five counted cells are SLVT
// ============================================================================

// Four taps and a decap cell are not counted, so the share is 2 of 5, 40%.
// Counted with them it would be 2 of 10, under the limit.

module slvt_heavy (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 INVx1_ASAP7_75t_R     u_in   (.A(a),  .Y(n1));
 NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
 BUFx2_ASAP7_75t_L     u_buf  (.A(n2), .Y(n3));
 INVx2_ASAP7_75t_SL    u_inv  (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_R     u_out  (.A(n4), .Y(y));

 TAPCELL_ASAP7_75t_R   tap_0 ();
 TAPCELL_ASAP7_75t_R   tap_1 ();
 TAPCELL_ASAP7_75t_R   tap_2 ();
 TAPCELL_ASAP7_75t_R   tap_3 ();
 DECAPx1_ASAP7_75t_R   decap_0 ();
endmodule
