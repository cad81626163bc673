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
tool's lines, the diagnosis and the fix.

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
     - synthesis_depth.rst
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
     - placement.rst, section 2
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
     - placement.rst, section 3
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
     - placement.rst, section 4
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
     - placement.rst, section 5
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
     - placement.rst, section 6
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
     - backend.rst, section 2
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
     - backend.rst, section 3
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
     - backend.rst, section 4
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
     - backend.rst, section 5.2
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
     - backend.rst, section 5.3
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
     - backend.rst, section 6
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
     - backend.rst, section 7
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
     - backend.rst, section 8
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
     - backend.rst, section 8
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
     - backend.rst, section 9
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
     - backend.rst, section 9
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
     - backend.rst, section 9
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
     - backend.rst, section 10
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
     - backend.rst, section 10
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
     - backend.rst, section 10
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
     - backend.rst, section 11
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
     - backend.rst, section 11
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
     - backend.rst, section 12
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
     - backend.rst, section 12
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
     - backend.rst, section 13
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
     - backend.rst, section 13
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
     - backend.rst, section 13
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
     - backend.rst, section 13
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
     - backend.rst, section 13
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
     - backend.rst, section 14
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
     - backend.rst, section 14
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
     - backend.rst, section 14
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
     - backend.rst, section 14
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
     - backend.rst, section 14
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
     - backend.rst, section 14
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
     - backend.rst, section 14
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
     - backend.rst, section 15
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
     - backend.rst, section 15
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
     - backend.rst, section 15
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
     - back-end run record, section 16.3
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
     - back-end run record, section 16.4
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
     - back-end run record, section 16.4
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
     - back-end run record, section 16.5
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
     - back-end run record, section 17.2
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
     - back-end run record, section 17.5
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
     - back-end run record, section 17.5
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
     - back-end run record, section 17.4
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
     - back-end run record, section 17.6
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
     - back-end run record, section 18.1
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
     - back-end run record, section 18.2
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
     - back-end run record, section 18.2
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
     - back-end run record, section 18.4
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
     - back-end run record, section 18.4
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
     - back-end run record, section 19.1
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
     - back-end run record, section 19.1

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
estimates). C5's, C6's, C7's and C8's first rows are their routing stages' extracted
timing, their second the recorded sign-off run. T10's and T11's figures are their
own reports on their extraction (flow constraints); T11b's is its row. T7's, T8's and T9's setup
figures are their clock tree stages' after repair, at SS on placement
estimates. T4's hold figure is at FF on its global
route after the hold recovery.
