=================================
Run C12 and trial T15
=================================

C12 is a run of ``make signoff`` with both sign-off configurations, on a
new machine whose build folder was empty, with the RTL, constraints and
flow of commit 50db783, which the commit that holds this record leaves
unchanged (it adds the unused scripts of trial T15, the pending row and
documents). Beside it, trial T15 tried a route for the unpoliced-profile ECO
that holds every wire that the edit does not touch. The base
(``signoff/sav.toml``) signed off. The ECO's configuration
(``signoff/sav_unpoliced.toml``) missed one goal, nets_rerouted
(156 against at most 120), which ``signoff/pending`` now lists.
Release 1.3 is therefore not made.

1. The run
==========

The build folder was empty at the start (``build/`` a link to a new folder
under ``/var/cache``); the run was made in the working tree, not in a
fresh clone, and HOME was not empty. The base was built by ``make
build/sav/eco_final.odb THREADS=4 ROUTE_THREADS=10`` from 00:55 to 03:23.
Its insertion step first ran with a comment of ``flow/route_judge.tcl``
that T15 had changed; with the comment put back, ``make signoff
SIGNOFF_FLAGS="-j 8 --record"`` (04:24 to 05:45) ran the insertion step
again (986 s, against 1,000 s the first time), which wrote a database of
the same content, so the finish step and everything after it were kept.
Stage times: clock tree 601 s, routing 4,730 s, finish 25 s, ECO swaps
411 s, insertion 1,000 s, ECO finish 28 s, views 86, 79 and 76 s; the
unpoliced ECO's start extraction 102 s, edit 1,474 s (its detailed route
1,176 s), finish 33 s.

2. Base
=======

- Routing stage (``reports/7_route.rpt``): hold recovery removed 1,413, 10
  and 0 of 3,234 hold cells; routed and extracted, setup at SS -48.4 ps
  (TNS -311.0 ps), hold at SS +36.0 ps and at FF -2.4 ps.
- ECO swaps (``reports/eco.rpt``): 17 shared clock buffers of late port
  registers' branches swapped in three rounds (largest distance 42.2 to
  41.1 ps, estimated); 145 cells swapped on setup paths, 175 in all;
  SLVT share 2.9%.
- Insertion step (``reports/eco_insert.rpt``): 34 nets routed again, no
  stop on DRT-1231, no router marker; on the step's extraction setup at SS
  +7.2 ps and hold at FF +7.3 ps in both modes.

The recorded sign-off: **SIGNOFF PASS sav: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record** (record wrote 18
figures to ``runs/signoff.csv``). All nine own checks passed. No
``--release`` run was made.

+---------------------------+----------+----------+----------+
| Check (ps)                | SS       | TT       | FF       |
+===========================+==========+==========+==========+
| Setup, ``func``           | +7.2     | +217.4   | +300.5   |
+---------------------------+----------+----------+----------+
| Setup, ``shift``          | +623.9   | +742.2   | +808.4   |
+---------------------------+----------+----------+----------+
| Hold, ``func``            | +35.9    | +21.6    | +7.3     |
+---------------------------+----------+----------+----------+
| Hold, ``shift``           | +35.9    | +21.6    | +7.3     |
+---------------------------+----------+----------+----------+

Other figures of the recorded sign-off: 51,273 placed cells, cell area
8,738.8 um2, port registers of ``clk`` at most 41.2 ps from the mean
(limit 55.6), clock-pin slew 21.8 ps, sign-off's clock skew figure 103.4
ps, power 51.77 mW on the bench workload (clock network 4.19 mW, leakage
1.29 mW), IR drop 1.44%, mutants 96.7% and 95.0%, coverage 100% of lines
and 98.6% of branches. The own clock report (``make clock-report``) was
not run, so the ``clk`` skew among the registers not skewed on purpose
was not measured in C12.

3. Trial T15: a route that holds every untouched wire
=====================================================

In C11 the ECO stage changed the pins of 106 nets and sign-off counted 167
rerouted; a detailed route of the edited database also moves nets that
the edit does not touch, since the router's repair rips up the neighbours
of its first violations. T15 routed the 106 nets in an OpenROAD session of
their own, read from the edited block's DEF, in which every other signal
and clock net (53,436) was made a special net whose wire shapes were
special wires (1,313,690 boxes), and replayed the routed wires on the
ECO's database (``flow/held_route.tcl`` and
``flow/held_route_session.tcl``, which no stage sources now).

- A test on a small block of the platform's own flow, 20 of its nets
  routed again so: 19 nets' wires changed and none of the other 422; a
  wire rebuilt from its own replayed steps was equal to the original.
- On a copy of C12's ECO swaps database (``eco.odb``), all wires held:
  the detailed route read 933, 142, 107, 35, 21, 15 and 15 violations
  after iterations 0 to 6 and 10 after iterations 7 to 10, when the trial
  was stopped (1 min 47 s an iteration with 4 threads). On C12's signed
  base the same route read 933, 142, 107, 35, 20, 14 and 14 after
  iterations 0 to 6. The markers left are shorts,
  corner-spacing and end-of-line markers on M2 and M3 between new or
  touched nets and held nets, at the new cells around (187 to 196, 117
  to 125) um and (168, 105) um: the held wires cover the places where the
  router would reach the new cells' pins.
- On the signed base, releasing the held nets that a round's markers name
  (9 after iterations 0 to 4), then those of the next round (11 more),
  left 14 markers
  after a last round of 24 iterations, with 15 of the 20 released nets
  moved, so 121 nets would have changed even had the markers gone.
- Releasing every held net with a wire on M1 to M3 within 0.3 um of a
  marker (122 nets after iterations 0 to 6) began the next round with
  1,083 violations and left 109 after seven iterations. The session's
  global route gives a released net new guides that need not follow its
  wire, which is the likely cause; that was not tested.

T15 did not give a route without markers, so the ECO stage keeps its
route in its own session, as in C11.

4. The unpoliced-profile ECO
============================

Stage report (``build/unpoliced/reports/eco_unpoliced.rpt``): 33 cells
added (31 gates and two delay cells), none removed, no start cell resized
or moved, largest move 1.86 um; 106 nets routed again in one detailed
route (934, 77, 48 and 0 violations after iterations 0 to 3, 1,176 s);
no stop on DRT-1231, no unrouted net. Edited endpoints at SS in mode
``func`` (start → edited, extracted): setup of ``colour_s5_q[0]``
42.5 → 17.8, ``colour_s5_q[1]`` 59.4 → 29.9, ``deduct_commit_s5_q`` 44.2 →
18.0, ``deduct_peak_s5_q`` 60.7 → 29.9, ``reason_s5_q[0]`` 22.3 → 20.5,
``reason_s5_q[2]`` 68.8 → 53.5 ps; hold at FF of every edited endpoint
37.7 ps or more after the edit (``colour_s5_q[0]`` 25.0 → 37.7 ps), and
25.0 ps on the paths from the sources.

The recorded sign-off of the ECO's configuration: **SIGNOFF OPEN
sav_unpoliced (not signed off): 28 passed; open: goals; not applicable:
antenna, rebuilt, levels, faults, record** (record wrote 18 figures to
``runs/signoff.csv``). Lock and frozen passed (ports, pins, pin order,
outline, clock tree and placement unchanged; cells_added 33, removed 0).
Goals: cells_added 33 (at most 40) and cells_removed 0 (at most 0) met;
**nets_rerouted 156 against at most 120**, missed, open under its pending
row. Setup at SS +7.4 ps, TT +217.0 ps, FF +300.5 ps; hold +35.9, +21.2
and +7.3 ps in both modes; 51,306 placed cells, power 51.78 mW, IR drop
1.44%, port registers at most 41.2 ps from the mean, mutants 96.7% and
95.0% and coverage 100% and 98.6% on the patched design; bench,
equivalence, gate-level simulation, DRC, LVS and routing passed. All nine
own checks passed inside ``make signoff``, ``bench_latency`` and
``reset_xcheck`` among them, whose scripts failed in C11.

.. image:: sav_unpoliced_layout.png
   :alt: Layout of C12's ECO, the 33 new cells drawn as bright boxes

Drawn by ``make unpoliced-image`` after the run (``flow/layout_image.py``
on ``build/unpoliced/unpoliced.gds``).

5. Verdict and what is open
===========================

Release 1.3 is not made. The base signed off; the ECO's configuration
missed nets_rerouted (156 against at most 120), which
``signoff/pending`` lists as ``sav_unpoliced:goals:nets_rerouted``. The
goal stands: the edit itself changes the pins of 106 nets, and the rest
are moved by the router around the new cells. A route that meets it would
need the held neighbours near the new cells to move within the budget of
14 nets, or new cells placed where no held wire covers their pins; neither
was run.
