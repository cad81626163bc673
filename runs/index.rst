=======================
Benitoite-SAV run table
=======================

1. Runs
========

Each row below is one run of the flow that decided something. Timing is
setup at the slow corner (SS, 5% OCV, 33 ps uncertainty) in mode ``func``
unless a column says otherwise. A dash means that the stage of that figure
was not reached. Figures before clock-tree synthesis use ideal clocks and
placement-estimated wires. The records named in the last column give the
tool's lines, the diagnosis and the fix, and section 2 lists every record.

.. list-table::
   :header-rows: 1
   :widths: 9 12 10 8 9 10 7 9 6 9 18

   * - Run
     - RTL commit
     - Stage reached
     - Depth
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - 720fe9a
     - synthesis
     - 6 to 12
     - -47 to -94
     - -
     - -
     - -
     - -
     - 17,044 to 18,547
     - `Trial synthesis over the window depth <synthesis_depth.rst>`__
   * - P1
     - 720fe9a
     - global placement (failed)
     - 8
     - -
     - -
     - -
     - -
     - -
     - -
     - `Placement runs of the trial netlist <placement.rst>`__, section 2
   * - P2
     - 720fe9a
     - detailed placement
     - 8
     - -172.3
     - -23,982
     - -
     - -
     - -
     - 7,146
     - `Placement runs of the trial netlist <placement.rst>`__, section 3
   * - P3
     - 778e917
     - detailed placement
     - 7
     - -88.1
     - -667
     - -
     - -
     - -
     - 6,881
     - `Placement runs of the trial netlist <placement.rst>`__, section 4
   * - P4
     - 778e917
     - detailed placement
     - 7
     - -13.3
     - -41.8
     - -
     - -
     - -
     - 6,881
     - `Placement runs of the trial netlist <placement.rst>`__, section 5
   * - P5
     - 778e917
     - detailed placement
     - 7
     - -5.8
     - -33.4
     - -
     - -
     - -
     - 6,881
     - `Placement runs of the trial netlist <placement.rst>`__, section 6
   * - B1
     - 778e917
     - routed, sign-off
     - 7
     - -19.9
     - -46.9
     - -4.1
     - 0
     - 0
     - 8,893
     - `Run B1 and the first whole sign-off <b1_first_signoff.rst>`__
   * - R2
     - 778e917
     - routed, sign-off
     - 7
     - -53.7
     - -1,138
     - -9.0
     - 0
     - 0
     - 9,040
     - `Run R2 with split clock leaves <r2_split_leaves.rst>`__
   * - R3
     - 778e917
     - routed, sign-off
     - 7
     - -24.9
     - -372
     - -16.4
     - 0
     - 0
     - 8,956
     - `Run R3 and the first ECO stage <r3_first_eco.rst>`__
   * - P6
     - 778e917
     - detailed placement
     - 7
     - -5.8
     - -33.4
     - -
     - -
     - -
     - 6,881
     - `Placement run P6 and run R4 <p6_r4_far_loads.rst>`__, section 2
   * - R4
     - 778e917
     - routed (failed)
     - 7
     - -415.3
     - -509
     - -0.1
     - 0
     - -
     - 9,714
     - `Placement run P6 and run R4 <p6_r4_far_loads.rst>`__, section 3
   * - R5
     - 778e917
     - routing (crashed)
     - 7
     - -
     - -
     - -
     - -
     - -
     - -
     - `Run R5 and the shift-mode repair pass <r5_shift_pass.rst>`__
   * - R6
     - 778e917
     - routed, sign-off
     - 7
     - -42.3
     - -470
     - +1.6
     - 0
     - 0
     - 9,515
     - `Run R6 with gated scan inputs <r6_scan_input_gates.rst>`__
   * - R7
     - 778e917
     - routed, sign-off (not recorded)
     - 7
     - -72.2
     - -327
     - +0.2
     - 0
     - 0
     - 9,562
     - `Run R7 and the threshold-swap ECO <r7_threshold_swaps.rst>`__, section 2
   * - E7
     - 778e917
     - ECO on R7, sign-off (not recorded)
     - 7
     - +6.8
     - 0
     - +1.2
     - 0
     - 0
     - 9,562
     - `Run R7 and the threshold-swap ECO <r7_threshold_swaps.rst>`__, section 4
   * - R8b
     - 778e917
     - routed
     - 7
     - -73.0
     - -265
     - +0.1
     - 0
     - 0
     - 9,562
     - `Runs R8 and R8b with ECO E8 <r8_eco_e8.rst>`__, section 2
   * - R8
     - 778e917
     - routed
     - 7
     - -44.2
     - -45
     - -1.0
     - 0
     - 0
     - 9,598
     - `Runs R8 and R8b with ECO E8 <r8_eco_e8.rst>`__, section 2
   * - E8
     - 778e917
     - ECO on R8, sign-off
     - 7
     - +6.1
     - 0
     - +1.0
     - 0
     - 0
     - 9,598
     - `Runs R8 and R8b with ECO E8 <r8_eco_e8.rst>`__, section 4
   * - R9
     - 778e917
     - routed
     - 7
     - -53.1
     - -133
     - -7.1
     - 0
     - 0
     - 9,531
     - `Run R9 and sign-off's port-skew mean <r9_port_skew_mean.rst>`__, section 3
   * - E9
     - 778e917
     - ECO on R9, sign-off
     - 7
     - +2.7
     - 0
     - -7.1
     - 0
     - 0
     - 9,531
     - `Run R9 and sign-off's port-skew mean <r9_port_skew_mean.rst>`__, section 4
   * - E9b
     - 778e917
     - ECO on R9, sign-off
     - 7
     - +2.7
     - 0
     - +2.5
     - 0
     - 0
     - 9,531
     - `Run R9 and sign-off's port-skew mean <r9_port_skew_mean.rst>`__, section 5
   * - C2
     - 778e917
     - make signoff, empty build folder
     - 7
     - +3.4
     - 0
     - -6.6
     - 0
     - 0
     - 9,531
     - `ECO E8b and run C2 <e8b_c2.rst>`__, section 2
   * - E8b
     - 778e917
     - ECO on R8, sign-off
     - 7
     - +6.4
     - 0
     - +1.0
     - 0
     - 0
     - 9,598
     - `ECO E8b and run C2 <e8b_c2.rst>`__, section 1
   * - R10
     - 778e917
     - routed
     - 7
     - -73.1
     - -384
     - -22.6
     - 0
     - 0
     - 9,621
     - `Run R10 and ECO E10 <r10_eco_e10.rst>`__, section 1
   * - E10
     - 778e917
     - ECO on R10, sign-off
     - 7
     - +6.8
     - 0
     - -18.4
     - 0
     - 0
     - 9,621
     - `Run R10 and ECO E10 <r10_eco_e10.rst>`__, section 3
   * - R11
     - 778e917
     - routed
     - 7
     - -79.6
     - -135
     - -3.4
     - 0
     - 0
     - 9,722
     - `Run R11 with ECOs E11 and E11b <r11_hold_branches.rst>`__, section 3
   * - E11
     - 778e917
     - ECO on R11, sign-off
     - 7
     - -2.7
     - -5
     - -1.1
     - 0
     - 0
     - 9,722
     - `Run R11 with ECOs E11 and E11b <r11_hold_branches.rst>`__, section 4
   * - E11b
     - 778e917
     - ECO on R11, sign-off
     - 7
     - +3.5
     - 0
     - +2.1
     - 0
     - 0
     - 9,722
     - `Run R11 with ECOs E11 and E11b <r11_hold_branches.rst>`__, section 5
   * - R11c
     - 778e917
     - routed
     - 7
     - -68.2
     - -256
     - -14.0
     - 0
     - 0
     - 9,667
     - `Run R11c and ECO E11c <r11c_eco_e11c.rst>`__, section 1
   * - E11c
     - 778e917
     - ECO on R11c, sign-off
     - 7
     - +11.9
     - 0
     - +1.6
     - 0
     - 0
     - 9,667
     - `Run R11c and ECO E11c <r11c_eco_e11c.rst>`__, section 2
   * - X1
     - 778e917
     - routed (trial)
     - 7
     - -111.8
     - -892
     - -13.6
     - 0
     - 0
     - 9,615
     - `Trials X1 to X4 on R11c's placement <trials_x1_x4.rst>`__, section 2
   * - EX1
     - 778e917
     - ECO on X1, sign-off
     - 7
     - +10.6
     - 0
     - -4.3
     - 0
     - 0
     - 9,615
     - `Trials X1 to X4 on R11c's placement <trials_x1_x4.rst>`__, section 2
   * - X2
     - 778e917
     - global route, stopped in hold repair
     - 7
     - -
     - -
     - -85.7
     - 0
     - -
     - -
     - `Trials X1 to X4 on R11c's placement <trials_x1_x4.rst>`__, section 2
   * - X3
     - 778e917
     - global route, repaired (trial)
     - 7
     - -34.9
     - -86
     - +2.2
     - 0
     - -
     - 9,644
     - `Trials X1 to X4 on R11c's placement <trials_x1_x4.rst>`__, section 2
   * - X4
     - 778e917
     - global route (trial), stopped
     - 7
     - -
     - -
     - -
     - 0
     - -
     - -
     - `Trials X1 to X4 on R11c's placement <trials_x1_x4.rst>`__, section 2
   * - C3
     - 778e917
     - make signoff, empty build folder (routed database)
     - 7
     - -49.1
     - -206
     - -1.3
     - 0
     - 0
     - 9,643
     - `Run C3 and release 1.0 <c3_release_1_0.rst>`__, section 1
   * - C3
     - 778e917
     - make signoff, empty build folder (after the ECO, sign-off)
     - 7
     - +7.2
     - 0
     - +6.5
     - 0
     - 0
     - 9,643
     - `Run C3 and release 1.0 <c3_release_1_0.rst>`__, section 1
   * - X5
     - 778e917
     - routing stage of 038d10a on C3's clock tree database, ECO (trial)
     - 7
     - -65.4
     - -262
     - -1.5
     - 0
     - 0
     - 9,659
     - `Trial X5 and the second long-net pass <trial_x5_long_nets.rst>`__, section 2
   * - C4
     - 778e917
     - make signoff, empty build folder (routed database)
     - 7
     - -65.4
     - -262
     - -1.5
     - 0
     - 0
     - 9,659
     - `Run C4 and release 1.1 <c4_release_1_1.rst>`__, section 1
   * - C4
     - 778e917
     - make signoff, empty build folder (after the ECO, sign-off)
     - 7
     - +5.3
     - 0
     - +6.3
     - 0
     - 0
     - 9,659
     - `Run C4 and release 1.1 <c4_release_1_1.rst>`__, section 1
   * - K1 to K7
     - 778e917
     - clock tree stage of the new tree on C4's placement (trials)
     - 7
     - +0.2 to -0.7
     - -
     - -
     - -
     - -
     - -
     - `Trials K1 to K7 on a clock tree built from its pins <trials_k1_k7_pin_tree.rst>`__, section 3
   * - C5
     - 778e917
     - make signoff at a38163f, empty build folder (routed database)
     - 7
     - -134.1
     - -4,416
     - -14.1
     - 0
     - 0
     - -
     - `Run C5 and the first clock tree attempt <c5_first_tree.rst>`__, section 1
   * - C5
     - 778e917
     - make signoff at a38163f, empty build folder (after the ECO,
       sign-off: FAIL)
     - 7
     - -7.0
     - -7
     - -14.1
     - 0
     - 0
     - 9,654
     - `Run C5 and the first clock tree attempt <c5_first_tree.rst>`__, section 1
   * - T4
     - 778e917
     - routing stage with hold recovery on C5's clock tree (trial),
       stopped before detailed routing
     - 7
     - -
     - -
     - +25.0
     - 0
     - -
     - -
     - `Trial T4 and the hold recovery step <trial_t4_hold_recovery.rst>`__
   * - T6, T6b
     - 778e917
     - clock tree stage with scan chains by clock leaf, clones and the
       balance on the global route, on C5's placement (trials)
     - 7
     - -
     - -
     - -
     - -
     - -
     - -
     - `Trials T6 and T6b on C5's routed tree <trials_t6_routed_tree.rst>`__, section 2
   * - C6
     - 778e917
     - make signoff at 4c2cae4, empty build folder (routed database)
     - 7
     - -49.2
     - -78
     - -14.1
     - 0
     - 0
     - -
     - `Run C6 and the second clock tree attempt <c6_second_tree.rst>`__, section 2
   * - C6
     - 778e917
     - make signoff at 4c2cae4, empty build folder (after the ECO,
       sign-off: OPEN)
     - 7
     - +6.3
     - 0
     - -14.1
     - 0
     - 0
     - 9,180
     - `Run C6 and the second clock tree attempt <c6_second_tree.rst>`__, section 2
   * - T7
     - 778e917
     - clock tree stage balanced on a fresh global route each round, on
       C6's placement (trial)
     - 7
     - -0.6
     - -
     - -
     - -
     - -
     - -
     - `Trial T7 with a fresh global route each round <trial_t7_fresh_route.rst>`__
   * - T8 to T8d
     - 778e917
     - clock tree stage with a regional tree, clock gates copied to their
       loads, on C6's placement (trials)
     - 7
     - 0.0
     - -
     - -
     - -
     - -
     - -
     - `Trials T8 to T8d on a regional clock tree <trials_t8_regional_tree.rst>`__, section 1
   * - T9 to T9c
     - 778e917
     - clock tree stage with the regional tree of floorplan regions, gate
       copies and sized feeds, on C6's placement (trials; T9c as
       committed at a49a289)
     - 7
     - 0.0
     - -
     - -
     - -
     - -
     - -
     - `Trials T9 to T9c on the clock regions <trial_t9_clock_regions.rst>`__, section 1
   * - C7
     - 778e917
     - make signoff at a49a289, empty build folder (routed database)
     - 7
     - -48.1
     - -313
     - -2.4
     - 0
     - 0
     - -
     - `Run C7 and the third clock tree attempt <c7_third_tree.rst>`__, section 1
   * - C7
     - 778e917
     - make signoff at a49a289, empty build folder (after the ECO,
       sign-off: FAIL, slack open, electrical's row stale)
     - 7
     - -16.9
     - -17
     - -2.4
     - 0
     - 0
     - 8,738
     - `Run C7 and the third clock tree attempt <c7_third_tree.rst>`__, section 1
   * - T10
     - 778e917
     - the ECO's insertion step on C7's swapped database (trial)
     - 7
     - -16.9
     - -17
     - +7.5
     - 0
     - 0
     - -
     - `Trials T10 to T11b on the ECO insertion step <trials_t10_eco_insertion.rst>`__, section 1
   * - T11, T11b
     - 778e917
     - the ECO's insertion step with setup sizing on C7's swapped
       database (trials; T11b as committed at b1d958f)
     - 7
     - +2.5
     - 0
     - +7.5
     - 0
     - 0
     - -
     - `Trials T10 to T11b on the ECO insertion step <trials_t10_eco_insertion.rst>`__, section 2
   * - C8
     - 778e917
     - make signoff at 90fa27a, empty build folder (routed database)
     - 7
     - -49.2
     - -313
     - -2.4
     - 0
     - 0
     - -
     - `Run C8 and release 1.2 <c8_release_1_2.rst>`__, section 1
   * - C8
     - 778e917
     - make signoff at 90fa27a, empty build folder (after the ECO,
       sign-off: PASS, recorded; release 1.2)
     - 7
     - +2.3
     - 0
     - +7.6
     - 0
     - 0
     - 8,739
     - `Run C8 and release 1.2 <c8_release_1_2.rst>`__, section 1
   * - C10
     - 778e917
     - make signoff at b2e1f58, empty build folder (routed database)
     - 7
     - -48.6
     - -363
     - -1.1
     - 0
     - 0
     - -
     - `Run C10, the first clean run for release 1.3 <c10_release_1_3_attempt.rst>`__, section 1
   * - C10
     - 778e917
     - make signoff at b2e1f58, empty build folder (after the ECO, whose
       insertion step passed its input through; sign-off: FAIL on slack)
     - 7
     - -7.7
     - -7.7
     - -1.1
     - 0
     - 0
     - 8,735
     - `Run C10, the first clean run for release 1.3 <c10_release_1_3_attempt.rst>`__, section 1
   * - C11
     - 778e917
     - make signoff at 90e1b29, empty build folder (routed database)
     - 7
     - -48.5
     - -360
     - -1.1
     - 0
     - 0
     - -
     - `Run C11, the second clean run for release 1.3 <c11_release_1_3_second.rst>`__, section 2
   * - C11
     - 778e917
     - make signoff at 90e1b29, empty build folder (after the ECO; sign-off:
       PASS, release run PASS)
     - 7
     - +0.6
     - 0
     - +7.5
     - 0
     - 0
     - 8,736
     - `Run C11, the second clean run for release 1.3 <c11_release_1_3_second.rst>`__, section 2
   * - C12
     - 778e917
     - make signoff with 50db783's flow, empty build folder (routed
       database)
     - 7
     - -48.4
     - -311
     - -2.4
     - 0
     - 0
     - -
     - `Run C12 and trial T15 <c12_release_1_3_third.rst>`__, section 2
   * - C12
     - 778e917
     - make signoff with 50db783's flow, empty build folder (after the ECO;
       sign-off: PASS)
     - 7
     - +7.2
     - 0
     - +7.3
     - 0
     - 0
     - 8,739
     - `Run C12 and trial T15 <c12_release_1_3_third.rst>`__, section 2

Area is the macro and cell area reported by synthesis for S1, the
standard-cell area at global placement, before scan stitching, for the P
runs, and the sign-off cell area for the routed runs. For the routed runs
the slack figures are sign-off's, the hold figure is the worst at FF, and
DRC counts markers outside the kit's stock rules. R4, R8b, R8, R9, R10,
R11 and R11c were not signed off themselves: their figures are the routing
stage's own (extracted, SS and FF) and their area the routing stage's cell
area; R8 is signed off through its ECOs E8 and E8b, R9 through E9 and E9b,
R10 through E10, R11 through E11 and E11b, R11c through E11c. The E and C
rows give sign-off's slack. The synthesis slack of S1 is an estimate with
ideal clocks and no wires. X2, X3 and X4 stopped before detailed routing:
their figures are the routing stage's on its repaired global route (X3's
area is its cell area there), and EX1 is X1's ECO signed off (not
recorded). C3's and C4's first rows are sign-off's slack on their routed
databases before the ECO (``--only slack,electrical``), their second the
recorded run of ``make signoff``. X5's row is sign-off's slack on its
routed database, with its routing stage's cell area; its ECO'd database passed slack and electrical in a
sign-off run of those two checks (not recorded), like C4's. The K rows ran
the clock tree stage alone (setup at SS after its repair, placement
estimates). C5's, C6's, C7's, C8's, C10's, C11's and C12's first rows are their routing stages' extracted
timing, their second the recorded sign-off run. T10's and T11's figures are their
own reports on their extraction (flow constraints); T11b's is its row. T7's, T8's and T9's setup
figures are their clock tree stages' after repair, at SS on placement
estimates. T4's hold figure is at FF on its global
route after the hold recovery.

2. Records
==========

The records below hold the runs of the table and the diagnoses between
them, in the order of the runs. The first placement and the first clock
tree and route were development runs on RTL commit 720fe9a, which are not
rows of the table. The `back-end run record <backend.rst>`__ maps each
section of the former single record of the back-end runs, which older
citations name, to the record that now holds it.

- `Trial synthesis over the window depth <synthesis_depth.rst>`__
- `First placement and the macro band <first_placement.rst>`__
- `First clock tree, route and GDS of sav <first_route.rst>`__
- `Placement runs of the trial netlist <placement.rst>`__
- `Run B1 and the first whole sign-off <b1_first_signoff.rst>`__
- `Run R2 with split clock leaves <r2_split_leaves.rst>`__
- `Run R3 and the first ECO stage <r3_first_eco.rst>`__
- `Placement run P6 and run R4 <p6_r4_far_loads.rst>`__
- `Run R5 and the shift-mode repair pass <r5_shift_pass.rst>`__
- `Run R6 with gated scan inputs <r6_scan_input_gates.rst>`__
- `Run R7 and the threshold-swap ECO <r7_threshold_swaps.rst>`__
- `Runs R8 and R8b with ECO E8 <r8_eco_e8.rst>`__
- `Run R9 and sign-off's port-skew mean <r9_port_skew_mean.rst>`__
- `ECO E8b and run C2 <e8b_c2.rst>`__
- `Run R10 and ECO E10 <r10_eco_e10.rst>`__
- `Run R11 with ECOs E11 and E11b <r11_hold_branches.rst>`__
- `Run R11c and ECO E11c <r11c_eco_e11c.rst>`__
- `Diagnoses of E11c and R11c <e11c_diagnoses.rst>`__
- `Trials X1 to X4 on R11c's placement <trials_x1_x4.rst>`__
- `Run C3 and release 1.0 <c3_release_1_0.rst>`__
- `Trial X5 and the second long-net pass <trial_x5_long_nets.rst>`__
- `Run C4 and release 1.1 <c4_release_1_1.rst>`__
- `Trials K1 to K7 on a clock tree built from its pins <trials_k1_k7_pin_tree.rst>`__
- `Run C5 and the first clock tree attempt <c5_first_tree.rst>`__
- `Trial T4 and the hold recovery step <trial_t4_hold_recovery.rst>`__
- `Trials T6 and T6b on C5's routed tree <trials_t6_routed_tree.rst>`__
- `Run C6 and the second clock tree attempt <c6_second_tree.rst>`__
- `Trial T7 with a fresh global route each round <trial_t7_fresh_route.rst>`__
- `Trials T8 to T8d on a regional clock tree <trials_t8_regional_tree.rst>`__
- `Trials T9 to T9c on the clock regions <trial_t9_clock_regions.rst>`__
- `Run C7 and the third clock tree attempt <c7_third_tree.rst>`__
- `Trials T10 to T11b on the ECO insertion step <trials_t10_eco_insertion.rst>`__
- `Run C8 and release 1.2 <c8_release_1_2.rst>`__
- `Probe: repeatability of the detailed route <route_repeatability.rst>`__
- `Run C10, the first clean run for release 1.3 <c10_release_1_3_attempt.rst>`__
- `Trial T12: judging a stopped ECO route in a session of its own <t12_route_judge.rst>`__
- `Run C11, the second clean run for release 1.3 <c11_release_1_3_second.rst>`__
- `Probe: clock ratio of the register crossing and its bounds <ring_clock_ratio.rst>`__
- `Run C12 and trial T15 <c12_release_1_3_third.rst>`__

3. Releases
===========

The following table gives the releases of the block. Each is the commit
at which one ``make signoff`` from an empty build folder ran.

+---------+-----------+--------+------------------------------------------------+
| Release | Commit    | Run    | Verdict                                        |
+=========+===========+========+================================================+
| 1.0     | e372886   | C3     | SIGNOFF FAIL on one slew pin, not signed off   |
+---------+-----------+--------+------------------------------------------------+
| 1.1     | 9717dc1   | C4     | SIGNOFF PASS, 28 passed; release run SIGNOFF   |
|         |           |        | PASS, 29 passed                                |
+---------+-----------+--------+------------------------------------------------+
| 1.2     | 90fa27a   | C8     | SIGNOFF PASS, 28 passed; release run SIGNOFF   |
|         |           |        | PASS, 29 passed                                |
+---------+-----------+--------+------------------------------------------------+
| 1.3     | not made  | C10    | not signed off: the base SIGNOFF FAIL on slack |
|         |           |        | (setup -7.7 ps, hold -1.1 ps); the ECO stage   |
|         |           |        | stopped                                        |
+---------+-----------+--------+------------------------------------------------+
| 1.3     | not made  | C11    | not signed off: the base SIGNOFF PASS (27) and |
|         |           |        | release run PASS (29); the ECO's configuration |
|         |           |        | SIGNOFF FAIL on nets_rerouted (167, goal 120)  |
|         |           |        | and two own-check scripts                      |
+---------+-----------+--------+------------------------------------------------+
| 1.3     | not made  | C12    | not signed off: the base SIGNOFF PASS (28);    |
|         |           |        | the ECO's configuration SIGNOFF OPEN,          |
|         |           |        | nets_rerouted (156, goal 120) on the pending   |
|         |           |        | list                                           |
+---------+-----------+--------+------------------------------------------------+

Release 1.2 ran ``make signoff SIGNOFF_FLAGS="-j 10 --record"`` from an
empty build folder in a fresh clone of 90fa27a, with an empty HOME and the
Makefile's thread counts (``THREADS=4``, ``ROUTE_THREADS=10``). Sign-off
gave SIGNOFF PASS with 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. Its record check wrote the
run's figures to ``runs/signoff.csv``, and all nine own checks passed. The
release run on the same build (``signoff run signoff/sav.toml -D
build=build/sav -D stem=eco_final --release``) gave SIGNOFF PASS with 29
checks passed (not applicable: frozen, antenna, rebuilt, levels, faults),
and its record check passed against the recorded figures, 20 of 20 items.
Release 1.2 is handed over from C8's signed database (``eco_final``) with
the views that ``make views`` builds (Benitoite-SAV integration
datasheet). The run and its figures are in the record of run C8.

Release 1.2 changes the back end only. The RTL (frozen at 778e917), the
testbench, the constraints and the locked limits are those of release 1.1.
The ``clk`` tree is regional (specification, section 8.3). The clock
reaches a point in each of eight regions of the floorplan through a
centre, feed and bank buffers, each clock gate is copied into the regions
that hold its registers (79 copies of the 36 gates, on the original's
enable nets), and two LVT buffer levels reach the registers. The feed
buffers are sized to balance the regions on placement estimates and once
on the global route. The clock port stands at the middle of the north
edge, the clock tree stage repairs no hold, the scan chains are stitched
again by clock leaf, and the routing stage removes hold cells that its
paths do not need. The ECO swaps threshold flavours (no clock cell for
hold) and then inserts delay cells for hold misses and larger drives on
setup paths under +3 ps (``flow/eco_insert.tcl``), routed incrementally.
In C8 that step added 2 delay cells and resized 9 cells, and took setup at
SS from -17.3 to +2.3 ps and hold at FF from -2.4 to +7.6 ps on its
extraction.

The commits after 90fa27a up to release 1.3's work changed documents,
``runs/`` and the project's own rows of ``signoff/pending``, and added one
probe (``scripts/probe_free_tracks.py``, which no make target or check
runs). Commit d169227 then removed ten Tcl procedures of the flow that no
stage calls, so no stage's commands change.

Release 1.3 is a functional ECO for unpoliced rate profiles, made on
release 1.2's signed database. It is in progress, and the head is not
signed off until one clean ``make signoff`` passes both sign-off
configurations, the base and the ECO's. Its first clean run, C10 at
b2e1f58, did not: the rebuilt base's insertion step left 71 router
markers and passed its input through, so the base missed setup by 7.7 ps
and hold by 1.1 ps, and the ECO stage stopped for want of the insertion
step's extraction (*Run C10, the first clean run for release 1.3*).
