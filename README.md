# Benitoite-SAV

Benitoite-SAV (level `sav`) is the subscriber source-address validation and
policing block of a broadband network gateway chip. For each 256-bit header
descriptor it finds the subscriber's session in a 512-set, two-way table,
checks the source MAC and the IPv4 address or IPv6 delegated prefix, runs a
two-rate token-bucket policer and sends a 32-bit verdict to forwarding, one
check every two cycles at 900 MHz. The host installs subscribers through a
320-bit update port and reaches rate profiles and counters over a register
ring. The packet buffer's 544-bit egress bus crosses the block through two
pipeline stages. The block is built flat in ASAP7 on a seven-metal stack
(M1 to M7) with six SRAM macros.

![Routed block of run R6: macro band in the south with three mirrored pairs, M6 and M7 supply mesh over the whole core](runs/sav_layout.png)

The picture shows the GDS of run R6 (RTL commit 778e917, placement run P6,
flow of commits 47c537d and 33f459d), drawn from M2 to M7 by
`flow/layout_image.py`: the supply mesh of M6 and M7 straps covers the
core, the six macros sit in the south band.

## Targets and measured results

The figures below come from the whole sign-off run of run R6
(`signoff run signoff/sav.toml -D build=... -D stem=final -j 10 --record`,
figures in `runs/signoff.csv`), made on RTL commit 778e917 with the clock
tree stage of commit 47c537d and the routing stage of commit 33f459d
(`runs/backend.rst`, section 7), unless the source says otherwise. The
verdict was SIGNOFF OPEN: 25 checks passed, slack, clocks and electrical
are open. Run R3's figures (section 4) are given where they differ.

| Target                                   | Required                 | Measured                                   | Source            |
|------------------------------------------|--------------------------|--------------------------------------------|-------------------|
| Core clock at SS, 5% OCV, 33 ps setup uncertainty | 900 MHz, slack >= 0 | -42.3 ps, 35 endpoints (not met; R3 -24.9) | R6 sign-off       |
| Hold at FF, `func`                       | slack >= 0               | met (R3 -16.4 ps)                          | R6 sign-off       |
| Hold in `shift`                          | slack >= 0               | -51.3 ps at FF, one path from `scan_in[4]` (not met) | R6 sign-off |
| Removal in `shift`                       | slack >= 0               | -22.4 ps at the reset synchronizers (not met; R3 -14.4) | R6 sign-off |
| Ring clock                               | 100 MHz                  | met in both modes at every corner          | R6 sign-off       |
| Trial-netlist slack after placement      | within 5% (about -55 ps) | -5.8 ps                                    | runs P5, P6       |
| Port registers' clock arrival            | within 5% of the period of the mean | 64.3 ps at SS (not met; R3 122.4) | R6 sign-off    |
| Clock-pin slew at TT                     | at most 60 ps            | met (R3 158 ps on 15 `ring_clk` registers) | R6 sign-off       |
| Data and clock-tree slew                 | at most 320 ps           | 421 ps on 6 data-net pins, 336 ps on 2 clock-buffer inputs (not met; R3 379 ps on 49) | R6 sign-off |
| Port budgets, derates and exceptions     | as locked                | sdc, constrained, exceptions pass          | R6 sign-off       |
| Verdict latency                          | at most 12 cycles        | 12 (worst over all 12 bench runs)          | bench             |
| Pass-through latency                     | exactly 2 cycles         | 2                                          | bench             |
| Check rate with updates waiting          | at least 421.8 Mpps      | 421.9 Mpps                                 | bench, workload   |
| Rectangle, starting utilization          | 1.6:1, 48%               | 1.600, 48.0% (57.9% routed)                | run P6, R6        |
| Pin edges, macro orientation, chains     | as planned               | floorplan check passed                     | run P6            |
| Scan chains                              | 32, at most 500 flops    | 31 of 328 or 329 (clk), 1 of 140 (ring_clk); shift simulation passes on the final netlist | R6 |
| SLVT share                               | at most 25%              | 2.0%                                       | R6, own check     |
| Size                                     | about 50,000 cells       | 42,954 synthesized, 59,581 placed (no fill or taps) | R6 sign-off |
| Power on the bench workload              | (grid sized for 45 mW)   | 51.4 mW                                    | R6 sign-off       |
| Static IR drop per rail, bumps as sources | at most 2.5%            | 1.42% VDD, 1.22% VSS                       | R6 sign-off       |
| DRC, LVS, routing                        | clean                    | pass (no marker outside the kit's stock rules) | R6 sign-off   |
| Gate-level simulation, equivalence, RTL comparison, crossings, structure | pass | pass                 | R6 sign-off       |
| No shape above M7                        | none                     | own check passes on the GDS and the abstract | R6              |
| Mutants caught                           | 26 of 30, 14 of 20       | 29 of 30, 19 of 20                         | R6 sign-off       |
| Coverage                                 | 90% lines and branches   | 100% lines, 98.6% branches                 | R6 sign-off       |

## State

Closed at this commit:

- Specification, interface specification, design review table and the
  protocol models (`doc/`), with the reference model and its tests.
- Full RTL at `WINDOW_DEPTH` = 7, chosen by trial synthesis
  (`runs/synthesis_depth.rst`). RTL freeze is declared at commit 778e917
  (specification, section 13).
- The trial netlist: placement run P5 reaches -5.8 ps at SS after detailed
  placement (`runs/placement.rst`).
- The flow from synthesis to GDS and hand-off views by make: clock tree with
  the SRAM clock pins hung on the register tree, post-tree repair at SS and
  FF, routing on M2 to M7, fill, GDS, the abstract LEF, Liberty for each
  corner from constraints without driving cells, the final netlist, SPEF
  for each corner, SDC for each mode and the stack set-up script.
- Whole sign-off runs R3 and R6 with 25 checks passing, among them DRC,
  LVS, routing, grid, IR drop with the bumps as sources, power, gate-level
  simulation, equivalence, the RTL comparison, crossings and structure.
- The own checks run by `make signoff`, all passing on run R6 (and R3):
  scan shift through every chain on the final netlist, four-state reset
  simulation on the RTL, the synthesized and the final netlist, SLVT share,
  no shape above M7, core utilization, clock insertion at the port
  registers (a report), clock-path slew (no limit in the constraints, so
  nothing to judge), verdict and pass-through latency, and the IR feed
  points. Each is seen to fail on its bad input (`make check-scripts`).
- Scan inputs and outputs gated by `test_mode`, so no chain register is a
  port register of the functional mode; the clock tree stage regroups
  loads far from their buffer (R6: clock-pin slew met, `ring_clk` skew
  7.3 ps, clock-buffer slew misses from 49 pins to 2).
- `make ci` runs lock, design, bench, mutants, coverage and goals, the
  model tests, the flow through placement with its checks, the early
  sign-off and the floorplan check with its planted-fault case.

Open (each miss is listed in `signoff/pending`, figures of run R6):

- Slack: setup -42.3 ps at SS on the policer's profile select, now from
  the select register `policer_macro_q`, which the early clock of commit
  5e5ee74 does not cover (R3: -24.9 ps from `policer_window_q`); removal in
  `shift` at the reset synchronizers (-22.4 ps), which no stage repairs
  since commit 33f459d; one hold miss in `shift` from `scan_in[4]` through
  its chain-head gate (-51.3 ps), which the functional constraints no
  longer reach, so the flow's hold repair does not see it. The ECO stage
  (`flow/eco.tcl`, `make eco`) repairs both modes before routing, but its
  incremental route has not converged on this design (R3 and B1 trials,
  `runs/backend.rst`, sections 4.3 and 4.4), so no ECO result is signed
  off.
- Clocks: port skew 64.3 ps from the mean at SS (limit 55.6) at the
  pass-through output stage in the south-east corner of the macro band
  (R3: 122.4 ps).
- Electrical: six data-net pins behind `wire13075` at SS (421 ps) and two
  leaf-buffer inputs of one window row's gated clock at TT and FF (336 ps).
- `make signoff` from a clean checkout: run in a clean clone, it rebuilt
  synthesis, placement and the clock tree identically to the script runs
  and failed in routing with the crash of run R5 (section 6), as make must
  fail; after the fix (commit 33f459d) it was not run again from clean.
  Run R6 ran the same stages by their scripts.
- Two mutants survive: a counter bit that needs 2^24 updates to show, and a
  refresh pointer bit that is correct at every grant, so no port shows it.

Runs after R3 (`runs/backend.rst`, sections 5 to 7):

- Commit 5e5ee74 gates each scan chain's head with `test_mode` (placement
  run P6, same figures as P5), moves clock loads far from their buffer to
  new buffers after the tree, clocks the profile select's launch registers
  one buffer early, and raises the routing stage's margins. Its run R4
  routed clean but at -415 ps setup, because the regrouping fed from two
  levels up unbalanced the tree (diagnosis and fix in section 5).
- Run R5 (commit 47c537d) and `make signoff` in a clean clone both stopped
  in the routing stage with a crash of OpenROAD's electrical repair after a
  shift-mode removal pass (section 6); commit 33f459d removes that pass.
- Run R6 (R5's clock tree, routing of commit 33f459d) is the run of the
  figures above (section 7).

The level is flat, so flat timing across a hierarchy does not apply: there
is no hardened block below `sav`. The `signoff` command is the project's
sign-off, and only SIGNOFF PASS counts.

## Layout of the repository

| Folder        | Contents                                                        |
|---------------|-----------------------------------------------------------------|
| `rtl/`        | SystemVerilog RTL, one module per file, sizes in `sav_pkg`      |
| `tb/`         | Self-checking top-level testbench (12 runs)                     |
| `model/`      | Python reference model, case generator, Murphi models           |
| `tests/`      | Model tests (pytest), project-written cases and bad inputs      |
| `constraints/`| SDC by mode: `sav_func.sdc`, `sav_shift.sdc`                    |
| `flow/`       | Stack set-up, Yosys and OpenROAD stage scripts, make fragments  |
| `scripts/`    | Own checks for targets that sign-off does not measure           |
| `signoff/`    | Sign-off configuration, locked limits, open items (`pending`)   |
| `doc/`        | Specification, interface, design review, models (reST)          |
| `runs/`       | Table of runs, run records, layout picture                      |

## Building

The flow needs the tools of the ASAP7 implementation machine: Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7
platform in `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is
the project's sign-off. `make model` also needs rumur.

| Command            | Result                                                      |
|--------------------|-------------------------------------------------------------|
| `make ci`          | The test command: sign-off of lock, design, bench, mutants, coverage and goals, model tests, the flow through global placement with its checks, the early sign-off, the floorplan check and its planted-fault case |
| `make setup`       | Seven-metal technology LEF, abstracts, RC and layer map in `build/platform/` |
| `make synth`       | `build/sav/synth.v`                                         |
| `make detail`      | Placed and repaired database `build/sav/5_detail.odb`       |
| `make cts route finish gds` | Clock tree, routing, fill and GDS: `build/sav/final.odb`, `final.gds` |
| `make views`       | Hand-off views in `build/sav/views/`                        |
| `make eco`         | ECO round on the finished database: `build/sav/eco_final.gds` |
| `make signoff`     | Everything to GDS and views, then `signoff run` and every own check; fails on any of them. `SIGNED_STEM=eco_final` signs off the ECO's result |
| `make power-sources` | IR feed points from the finished database, to be copied to `signoff/sav_power.toml` |
| `make model`       | Murphi models (outside CI)                                  |
| `make check-scripts` | The own checks, each on a bad input on which it must fail |

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes.
