=================================================
Run C11, the second clean run for release 1.3
=================================================

C11 is the second clean run of ``make signoff`` with both sign-off
configurations, at commit 90e1b29: release 1.2's flow with the route
judge of *Trial T12: judging a stopped ECO route in a session of its own*
(sections 1 to 3), the insertion step's setup aim of +20 ps, and the
patched bench's case of a rate of 0x8000 alone (design review record,
UP-6). The rebuilt base (``signoff/sav.toml``) signed off, and its
``--release`` run passed. The ECO's configuration
(``signoff/sav_unpoliced.toml``) failed on one goal, nets_rerouted (167
against at most 120), and two of its own checks failed on faults of their
scripts. Release 1.3 is therefore not made.

1. The run
==========

C11 ran ``make signoff SIGNOFF_FLAGS="-j 10 --record"`` in a fresh clone
of 90e1b29 with an empty build folder and an empty HOME, with the
Makefile's thread counts (``THREADS=4``, ``ROUTE_THREADS=10``,
``UNPOLICED_THREADS=4``), from 21:25:50 to 00:45:12 (3 h 19 min). Two
earlier starts, at ee8d3c3 (20:47) and 5b7415a (21:22), were stopped during placement to take in the judge's last two changes (*Trial
T12*, section 3). Stage times: clock tree 664 s, routing 4,703 s, finish
25 s, ECO swaps 450 s, insertion 1,403 s, ECO finish 22 s, views 91, 64 and
69 s; the unpoliced ECO's start extraction 90 s, edit 1,405 s, finish 19 s,
views 86, 66 and 69 s. Beside it ran a clean-clone ``.ci/run`` and the
trials T13 and T14 (4 threads each).

The recorded sign-off runs read the lock as not applicable, because the
clone's parent folder holds no locked limits; the base's release run,
with them in place, passed lock (3 of 3).

2. Base: release 1.2's flow rebuilt
===================================

- Routing stage (``reports/7_route.rpt``): hold recovery removed 1,409, 9
  and 0 of 3,234 hold cells (as C10), 95 long nets over the stage's
  bounds on the final global route; routed and extracted, setup at SS
  -48.5 ps (TNS -359.5 ps), hold at SS +36.6 ps and at FF -1.1 ps.
- ECO swaps (``reports/eco.rpt``): 18 shared clock buffers of late port
  registers' branches swapped in three rounds (largest distance 44.0 to
  40.6 ps, estimated); setup at SS to -7.8 ps in two rounds (134 cells
  swapped on setup paths, 176 in all); hold at FF stayed at -1.1 ps; SLVT
  share 3.0%.
- Insertion step (``reports/eco_insert.rpt``): the setup walk resized 12
  cells on ``u_compare.reason_q[2]/D``'s worst path (-7.8 to +20.3 ps
  estimated), and 8 delay cells went on the 8 endpoints under +7 ps of
  hold at FF. Its detailed route of 54 nets stopped on DRT-1231 at
  ``u_forward.prefix_s5_q[69]/SE``, as in C10; that net was routed again,
  and the router's check in a session of its own found no marker that the
  input lacked (2 runs, 935 s), so the route was kept. On the step's
  extraction: setup at SS +0.6 ps, hold at FF +7.5 ps in both modes. The
  summary line on estimates after the edits again reads -803.0 ps (the
  stale figure, open).

The recorded sign-off: **SIGNOFF PASS sav: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record** (record wrote 18
figures to ``runs/signoff.csv``). All nine own checks passed. The release
run on the same build (``signoff run signoff/sav.toml -D build=build/sav
-D stem=eco_final -j 6 --release --out build/signoff/sav_release``, 00:42
to 01:00, beside the ECO's sign-off): **SIGNOFF PASS sav: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults**, with lock 3 of 3
and record 20 of 20.

+---------------------------+----------+----------+----------+
| Check (ps)                | SS       | TT       | FF       |
+===========================+==========+==========+==========+
| Setup, ``func``           | +0.6     | +220.1   | +300.5   |
+---------------------------+----------+----------+----------+
| Setup, ``shift``          | +623.2   | +741.7   | +808.1   |
+---------------------------+----------+----------+----------+
| Hold, ``func``            | +36.6    | +22.1    | +7.5     |
+---------------------------+----------+----------+----------+
| Hold, ``shift``           | +36.6    | +22.1    | +7.5     |
+---------------------------+----------+----------+----------+

Other figures of the recorded sign-off: port registers of ``clk`` at most
40.6 ps from the mean (limit 55.6), clock-pin slew 22.5 ps, power 51.76
mW on the bench workload (clock network 4.23 mW, leakage 1.29 mW, macros
33.5 mW), IR drop 1.45% (9.16 mV) on VDD and 1.18% (7.42 mV) on VSS,
51,256 cells, utilisation 56.1%, mutants 96.7% and 95.0%, coverage 100% of
lines and 98.6% of branches, bench 421.9 Mpps with verdict latency 12 and
pass-through 2 cycles. Sign-off's clock figure ``clock_skew_ns`` reads
105.9 ps. The project's own clock report (``make clock-report`` in C11's
clone after the run, with the views' SPEF): ``clk`` at SS 260.0 / 309.4 /
371.8 ps (minimum / mean / maximum) over the 10,200 registers not skewed
on purpose, skew 111.8 ps (target at most 80 ps, missed; C8 109.2 ps); at
FF skew 100.9 ps; ``ring_clk`` skew 14.9 ps at SS. It was not run on the
ECO's database.

3. The unpoliced-profile ECO on C11's base
==========================================

Stage report (``build/unpoliced/reports/eco_unpoliced.rpt``): 33 cells
added (31 gates and delay cells HB1xp67 on reason[0] and HB2xp67 on
reason[2]), none removed, no start cell resized or moved, largest move
1.86 um. 106 nets routed again in one detailed route (901, 92, 80 and 0
violations after iterations 0 to 3, 935 s): on C11's base, whose insertion
step had routed the scan enable net at the stop pin again, the ECO's route
did not stop, and the router's own count was used. No unrouted net, no
slew, capacitance or fanout miss on a touched net.

Edited endpoints, mode ``func``, the stage's extractions of the start and
the edited database, ps (setup before → after; hold before → after):

+--------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| Endpoint           | Setup SS      | Setup TT      | Setup FF      | Hold SS       | Hold TT       | Hold FF       |
+====================+===============+===============+===============+===============+===============+===============+
| colour[0]          | 42.0 → 23.6   | 353.1 → 340.1 | 520.7 → 509.9 | 99.8 → 137.1  | 53.6 → 74.5   | 26.1 → 38.4   |
+--------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| colour[1]          | 52.8 → 25.6   | 348.5 → 330.1 | 506.6 → 492.6 | 158.5 → 151.0 | 95.1 → 87.2   | 54.5 → 49.1   |
+--------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| deduct_commit      | 38.8 → 21.7   | 340.9 → 328.4 | 503.0 → 492.8 | 116.8 → 174.5 | 62.1 → 101.5  | 33.8 → 57.9   |
+--------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| deduct_peak        | 54.0 → 27.5   | 351.5 → 335.6 | 510.1 → 498.5 | 143.1 → 174.3 | 79.7 → 98.3   | 41.9 → 55.7   |
+--------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| reason[0]          | 18.9 → 19.4   | 327.4 → 328.6 | 494.2 → 492.9 | 158.1 → 151.2 | 91.6 → 85.0   | 49.8 → 43.7   |
+--------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| reason[2]          | 69.5 → 53.4   | 364.5 → 351.6 | 520.6 → 509.2 | 125.6 → 144.3 | 65.6 → 78.7   | 31.3 → 39.5   |
+--------------------+---------------+---------------+---------------+---------------+---------------+---------------+
| source paths       | 30.4 → 17.9   | 334.6 → 326.8 | 497.3 → 491.6 | 55.9 → 58.1   | 37.9 → 37.1   | 25.5 → 24.3   |
+--------------------+---------------+---------------+---------------+---------------+---------------+---------------+

In mode ``shift`` the stage's report gives the same hold figures and setup
of 8,906.9 ps or more at every corner for these endpoints.

The recorded sign-off of the ECO's configuration: **SIGNOFF FAIL
sav_unpoliced: 27 passed; failed: goals; not applicable: lock, antenna,
rebuilt, levels, faults, record**. Frozen passed (ports, pins, pin order,
outline, clock tree and placement unchanged; cells_added 33, removed 0,
resized 0, moved 0). Goals: cells_added 33 (at most 40) and cells_removed
0 (at most 0) met; **nets_rerouted 167 against at most 120**, missed.
Timing as the base's within 0.5 ps: setup at SS +0.65 ps, TT +220.6 ps,
FF +300.6 ps; hold +36.6, +22.1 and +7.5 ps in both modes. Power 51.77 mW,
IR drop 1.45% on VDD and 1.18% on VSS, 51,289 cells, mutants 96.7% and
95.0% and coverage 100% and 98.6% on the patched design, bench 16 of 16
with the new 0x8000 case, equivalence, gate-level simulation, DRC, LVS
and routing passed.

Own checks on the ECO's database: scan shift simulation, SLVT share, top
layer, utilisation, port registers' clock skew, clock slew and power
sources passed. Two failed on faults of their scripts, not of the design:

- ``bench_latency`` could not open a run log whose name held the replay
  run's plusarg path (``+cases=build/unpoliced/src/tests/cases``).
  Fixed in b897ee8; rerun with the fixed script on C11's ECO design after
  the run: PASS (16 runs, verdict latency 12 cycles at most, pass-through
  2 cycles).
- ``reset_xcheck`` compiled ``rtl/sav_pkg.sv`` and the patched copy's
  ``sav_pkg.sv`` together, and iverilog stopped. Fixed in ea31143;
  rerun with the fixed script on C11's ECO RTL, resynthesised netlist
  and edited netlist: PASS (3 sequences each, no unknown).

These reruns are not part of ``make signoff`` at 90e1b29, so the clean
run's own checks of the ECO's configuration stand as failed.

4. Verdict and what is open
===========================

Release 1.3 is not made: of the two configurations at 90e1b29 the base
signed off (and passed ``--release``), and the ECO's failed on
nets_rerouted and on two own checks. No ``--release`` run of the ECO's
configuration was made.

- nets_rerouted: 173 in C10's diagnostic sign-off, 167 in C11. The
  router's repair of the first iteration's violations around the edit
  moves nets that the edit does not touch (*Trial T12*, section 4).
  Holding back more of M2 and M3 for the ECO's global route took the own
  count from 176 to 150 on C10's base (trial T14); that setting is in the
  flow from d63c8f7 on and has not had a clean run.
- The insertion step's setup margin is thin (+0.6 ps at SS): the sized
  endpoint came out 19.7 ps under its estimate.
- The ECO's two own-check scripts were fixed after the run; a clean run is
  needed to show them passing inside ``make signoff``.

5. Layout picture
=================

.. image:: c11_layout.png
   :alt: Layout of C11's signed base after the ECO steps

Drawn by ``make image`` in C11's clone after the run
(``flow/layout_image.py`` on ``build/sav/eco_final.gds``). The README
keeps release 1.2's picture.
