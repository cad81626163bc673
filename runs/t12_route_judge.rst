==============================================================
Trial T12: judging a stopped ECO route in a session of its own
==============================================================

In run C10 both the base's insertion step and the unpoliced-profile ECO
stage stopped on DRT-1231 at ``u_pipeline.u_forward.prefix_s5_q[69]/SE``,
a pin that neither step touched; each then destroyed that pin's net and
routed again in the same session, and that second route's count stayed at
the count of the stop (71 and 584) through all 64 iterations. Both steps
rejected their routes on those counts, although sign-off's routing and
DRC checks found nothing on either kept database (*Run C10: the first
attempt at release 1.3*, sections 2.2 and 2.3). This trial tried a judge
that does not read the session's count: the router's own DRC check
(``drt::check_drc``) of the written database, run in a new OpenROAD
session (``flow/route_judge.tcl``), and, for the insertion step, a setup
aim with room for the rerouted wires.

1. What was run
===============

- The check alone, in sessions of 4 threads (2 min 15 s to 2 min 20 s
  each), on three of C10's databases: the signed base (``eco_final.odb``),
  the insertion step's kept database and the ECO stage's kept database.
- Test B: the insertion step of commit 249b9e7 (``flow/eco_insert.tcl``
  with the judge and a setup aim of +20 ps) on C10's swapped database
  (``eco.odb``) and routing-stage SPEF, with ``ROUTE_THREADS=8`` and
  ``-threads 8``, in a copy of the working tree and build folder of its
  own, 20:30 to 21:00.
- Test A: the ECO stage of commit 249b9e7 (``flow/eco_unpoliced.tcl``,
  three rounds) on C10's signed base and its start extraction, with 4
  threads, beside test B. It was stopped at 21:33, after its first
  round, to free the cores for run C11.

The commands were make's, with the environment that make passes
(``PLATFORM_DIR``, ``BUILD_DIR``, ``SDC_FUNC``, ``SDC_SHIFT``,
``ROUTE_THREADS``, and ``ECO_INPUT``, ``ECO_START_SPEF`` and
``ECO_OUTPUT`` for the ECO stage).

2. Results
==========

The check finds markers on every database, the signed base included:

+-------------------------------+-------+---------+----------+--------+--------+
| Database (run C10)            | All   | Corner  | End-of-  | EOL    | Metal  |
|                               |       | spacing | line     | keep-  | spacing|
|                               |       |         | spacing  | out    |        |
+===============================+=======+=========+==========+========+========+
| Signed base (``eco_final``)   | 259   | 38      | 25       | 157    | 39     |
+-------------------------------+-------+---------+----------+--------+--------+
| Insertion step's kept database| 259   | 38      | 25       | 157    | 39     |
+-------------------------------+-------+---------+----------+--------+--------+
| ECO stage's kept database     | 262   | 37      | 26       | 160    | 39     |
+-------------------------------+-------+---------+----------+--------+--------+

The routing stage's own route ended with no marker on that base, and
sign-off's routing and DRC checks passed it, so the check counts kinds of
marker that neither the router's iterations nor sign-off count. Markers
are therefore compared with the input's by rule, sources and box: the
insertion step's kept database has none that the base lacks, and the ECO
stage's has 9 new ones and 6 fewer, all on M3 at the A1 pins of two
existing OA33 cells (``_40778_`` and ``_40780_``) that two rerouted register
outputs reach (nets ``_04211_`` and ``_04213_``, outputs of
``u_policer.rates_s3_q[84]`` and ``[82]``). Sign-off's routing check (0
violations, 0 shorts, 0 opens) and DRC check passed that database in C10's
diagnostic sign-off.

Test B (insertion step on C10's swapped database):

- Setup: ``u_compare.reason_q[2]/D`` from -7.7 ps to +20.4 ps at SS on
  estimates, 12 cells resized (C10's step, aiming at +3 ps: 3 cells and
  +7.0 ps). Hold: 8 delay cells, on ``prefix_s5_q[103]/D`` (-1.1 ps),
  ``prefix_s3_q[99]/SI`` and six ``session_s3_q`` endpoints between +5.3
  and +6.9 ps at FF.
- Route: 54 nets; the detailed route stopped on DRT-1231 at the same pin
  as in C10, that net was routed again (2 runs, 1,209 s), and the check in
  a session of its own found no new marker, so the route was kept. No
  unrouted net.
- On the step's extraction: setup at SS +1.8 ps, hold at FF +7.5 ps in
  both modes, no endpoint under +6 ps of hold at FF, no pin over 320 ps or
  over its capacitance limit; 1,780 s in all. The sized endpoint came out
  18.6 ps under its estimate (C8 6.7 ps, C10 17.6 ps).

Test A (ECO stage on C10's signed base): the edit, placement and first
route repeated C10's to the stop (301 and 584 violations at 30 and 60% of
iteration 0, DRT-1231 at the same pin), and the second route's count stayed
at 584 through 64 iterations, as in C10. The check then found the 9 new
markers above. One round destroyed the wires of the two data nets that
they name and routed again (64 iterations on the stale count, about 20
minutes); the check found the same 9 markers.

3. What changed, and what was not checked
=========================================

- ``flow/route_judge.tcl`` (commit 249b9e7): after a stop on DRT-1231, the
  insertion step and the ECO stage are judged on the check in a session of
  its own against the check of their input, and route the data nets of new
  markers again.
- Commit 5b7415a: new markers that are still left after those rounds no
  longer stop either step; they are written in the step's report and left
  to sign-off's routing and DRC checks, on the evidence of the table above.
- Commit 90e1b29: the ECO stage tries one round, not three, since a round
  costs about 20 minutes and test A's round changed nothing.
- Run C11 was started at 20:47 (ee8d3c3) and at 21:22 (5b7415a), and both
  starts were stopped during placement to take in the last two
  changes; the run of record started at 21:25 at 90e1b29.
- Not checked: whether the 9 markers are real breaks of the kit's rules
  (the kit's DRC deck in sign-off passed them); test A's ECO was not run
  to its extraction with the judge, so the stage's timing and its count of
  rerouted nets with the judge come from run C11 only. The judge's count
  of 259 was not held against another tool.

4. Trial T13: the same ECO without the stop (diagnostic)
========================================================

Was the stale second route the cause of the 66 nets that C10's ECO
changed without touching them (goal nets_rerouted, 173 against 120)? A
copy of the ECO stage of 469d454 (not committed) also destroyed, before
its first route, the wires of the net at the pin where C10's route had
stopped (``net15600``, a scan enable leaf), and ran on C10's signed base
with 4 threads, 21:40 to 22:04 (1,427 s).

- The route did not stop: 908, 91, 73 and 0 violations after iterations
  0 to 3, no unrouted net, 916 s, 107 nets routed again (the stage's 106
  and ``net15600``).
- The router's check in a session of its own found the same 9 new markers
  at the two OA33 pins as after C10's stopped route, with a clean count
  from the router itself; so those markers come with the ECO's
  connections, not with the stop.
- Nets whose routing differs from the start (own count, DEF of each
  database written by OpenROAD, ``+ ROUTED`` text of each net compared):
  133 changed and 33 new, against 143 changed and 33 new for C10's kept
  database by the same count (sign-off counted 173 there). About 59
  nets that the stage did not touch were still changed, so the router's
  repair of its first iteration's violations around the edit, not the
  stale route, changes most of them.
- Edited endpoints on the stage's extraction, setup at SS after the edit:
  colour[0] 23.1, colour[1] 26.8, deduct_commit 22.3, deduct_peak 28.4,
  reason[0] 20.1, reason[2] 54.4, source paths 17.9 ps; hold at FF 38.4,
  47.0, 55.8, 55.6, 46.3, 39.6 and 24.4 ps (as C10's kept database within
  0.5 ps).

A second run of the same copy with ``-drc_report_iter_step 1`` (22:05 to
22:28, stopped after the route) gave the same iterations (908, 91,
73, 0). Its report after iteration 1 holds 91 markers: 27 end-of-line
keep-out, 23 shorts, 22 corner spacing, 8 metal spacing and 8 cut spacing,
54 on M2 and 21 on M3, all between x = 120 and 210 um and y = 100 and
145 um, around the rate registers and the detectors, and 86 nets, most of
them rerouted register outputs (``_04217_``, ``_04209_``, ``_04189_``) and
their neighbours. The first iteration's violations are therefore the
rerouted register outputs and new nets crossing a dense M2 and M3 area,
and the router's repair of them moves the neighbouring nets.

Not done: a flow change from this trial. Naming that net is no rule for
the stage, and the stage's goal on rerouted nets is not met either way.

5. Trial T14: less of M2 and M3 for the ECO's global route
==========================================================

Since the first iteration's violations lie on M2 and M3 (section 4), a
copy of the ECO stage of 90e1b29 held back 75% of M2 and 55% of M3 (the
flow's 50% and 30%) for the incremental global route, and ran on C10's
signed base with 4 threads, 22:28 to 23:25 (3,385 s).

- The route stopped on DRT-1231 at the same pin; the second route's
  count stayed stale (564); the check in a session of its own found the
  same 9 new markers before and after the one round, which were left to
  sign-off as the stage now does (3 route runs, 2,833 s). No unrouted net.
- Nets whose routing differs from the start, by the own count of
  section 4: 117 changed and 33 new (150), against 143 and 33 (176) for
  C10's stage and 133 and 33 (166) for trial T13. Still over the goal of
  120, which sign-off counts.
- Edited endpoints, setup at SS after the edit: colour[0] 23.2,
  colour[1] 23.8, deduct_commit 19.8, deduct_peak 25.9, reason[0] 20.0,
  reason[2] 53.9, source paths 20.3 ps; hold at FF 38.4, 49.5, 58.9, 55.9,
  46.1, 38.3 and 24.0 ps; no slew, capacitance or fanout miss on a touched
  net.

The flow takes this setting from the commit after this record. Run C11
started before it, so C11's ECO stage runs without it.

