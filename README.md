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

![Routed block of run R11c after its ECO E11c: macro band in the south with three mirrored pairs, M6 and M7 supply mesh over the whole core](runs/sav_layout.png)

The picture shows the GDS of run R11c after its ECO E11c (RTL commit
778e917, placement run P6, clock tree stage of commit c83d87f, routing
stage of commit ede21cb, ECO stage of commit d3974a0), drawn from M2 to M7
by `flow/layout_image.py`: the supply mesh of M6 and M7 straps covers the
core, the six macros sit in the south band.

## Targets and measured results

The figures below come from the whole sign-off run of E11c
(`signoff run signoff/sav.toml -D build=... -D stem=eco_final -j 10 --record`,
figures in `runs/signoff.csv`): run R11c (RTL commit 778e917, placement P6,
clock tree stage of commit c83d87f, routing stage of commit ede21cb) with
the threshold-swap ECO of `flow/eco.tcl` of commit d3974a0
(`runs/backend.rst`, section 13), unless the source says otherwise. The
verdict was SIGNOFF OPEN: 27 checks passed, electrical is open. E8b's
figures (the previous run of these figures, section 11) are given where
they differ.

| Target                                   | Required                 | Measured                                   | Source            |
|------------------------------------------|--------------------------|--------------------------------------------|-------------------|
| Core clock at SS, 5% OCV, 33 ps setup uncertainty | 900 MHz, slack >= 0 | +11.9 ps (met; E8b +6.4)                   | E11c sign-off     |
| Setup at TT and FF, `func`               | slack >= 0               | +178.0, +268.3 ps (met)                    | E11c sign-off     |
| Hold at SS, TT and FF, `func`            | slack >= 0               | +23.1, +8.6, +1.6 ps (met)                 | E11c sign-off     |
| Hold in `shift`                          | slack >= 0               | +23.1, +8.6, +1.6 ps (met)                 | E11c sign-off     |
| Removal in `shift`                       | slack >= 0               | +82.1, +46.0, +29.0 ps (met)               | E11c sign-off     |
| Setup in `shift`                         | slack >= 0               | +640.9 ps at SS (met)                      | E11c sign-off     |
| Ring clock                               | 100 MHz                  | met in both modes at every corner          | E11c sign-off     |
| Trial-netlist slack after placement      | within 5% (about -55 ps) | -5.8 ps                                    | runs P5, P6       |
| Port registers' clock latency            | within 5% of the period of the mean of all the clock's registers | 32.1 ps at SS, 30.0 at TT, 30.0 at FF (met; E8b 50.2, 58.7, 66.0) | E11c sign-off |
| Clock-pin slew at TT                     | at most 60 ps            | 32.1 ps (met)                              | E11c sign-off     |
| Data and clock-tree slew                 | at most 320 ps           | 3 data pins over at SS, worst 359.5 ps (not met; E8b 2 pins, 371 ps) | E11c sign-off |
| Port budgets, derates and exceptions     | as locked                | sdc, constrained, exceptions pass          | E11c sign-off     |
| Verdict latency                          | at most 12 cycles        | 12 (worst over all 12 bench runs)          | bench             |
| Pass-through latency                     | exactly 2 cycles         | 2                                          | bench             |
| Check rate with updates waiting          | at least 421.8 Mpps      | 421.9 Mpps                                 | bench, workload   |
| Rectangle, starting utilization          | 1.6:1, 48%               | 1.600, 48.0% (58.7% routed)                | run P6, E11c      |
| Pin edges, macro orientation, chains     | as planned               | floorplan check passed                     | run P6            |
| Scan chains                              | 32, at most 500 flops    | 31 of 328 or 329 (clk), 1 of 140 (ring_clk); shift simulation passes on the final netlist | E11c, own check |
| SLVT share                               | at most 25%              | 2.4% (ECO report; own check passes)        | E11c              |
| Size                                     | about 50,000 cells       | 42,954 synthesized, 60,895 placed (no fill or taps) | E11c sign-off |
| Power on the bench workload              | (grid sized for 45 mW)   | 51.9 mW                                    | E11c sign-off     |
| Static IR drop per rail, bumps as sources | at most 2.5%            | 1.68% VDD, 1.25% VSS                       | E11c sign-off     |
| DRC, LVS, routing                        | clean                    | pass (no marker outside the kit's stock rules; 0 shorts, 0 of 63,133 nets open) | E11c sign-off |
| Gate-level simulation, equivalence, RTL comparison, crossings, structure | pass | pass                 | E11c sign-off     |
| No shape above M7                        | none                     | own check passes on the GDS and the abstract | E11c            |
| Mutants caught                           | 26 of 30, 14 of 20       | 29 of 30, 19 of 20                         | E11c sign-off     |
| Coverage                                 | 90% lines and branches   | 100% lines, 98.6% branches                 | E11c sign-off     |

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
  FF, routing on M2 to M7, fill, GDS, the ECO stage on the routed database,
  the abstract LEF, Liberty for each corner from constraints without
  driving cells, the final netlist, SPEF for each corner, SDC for each mode
  and the stack set-up script.
- Timing in both modes at every corner (E11c): setup, hold, removal,
  recovery, pulse width. The flow's repairs run on constraints that add
  shift mode's hold and removal checks to the functional ones
  (`read_flow_constraints` in `flow/backend_util.tcl`); the ECO stage
  swaps threshold flavours only, so the routed wires and the SPEF stay
  valid.
- Clocks (E11c): the port registers lie within 32.1 ps of sign-off's mean
  at every corner, since the clock tree stage moves a register-tree branch
  buffer that stands apart from all its loads to them
  (`move_lone_branch_drivers`, commit c83d87f); clock-pin slew 32.1 ps at
  TT.
- Whole sign-off runs R3, R6, E8, E9, E9b, E8b, E10, E11, E11b and E11c;
  E11c with 27 checks passing, among them slack, clocks, DRC, LVS,
  routing, grid, IR drop with the bumps as sources, power, gate-level
  simulation, equivalence, the RTL comparison, crossings and structure.
- `make signoff` from an empty build folder (run C2, commit e3ddd78): every
  stage from the stack set-up to the own checks ran in 3 h 16 min and
  failed as it must while checks are open (section 11.2 of
  `runs/backend.rst`).
- The own checks run by `make signoff`, all passing on E11c: scan shift
  through every chain on the final netlist, four-state reset simulation on
  the RTL, the synthesized and the final netlist, SLVT share, no shape
  above M7, core utilization, clock insertion at the port registers (a
  report), clock-path slew (no limit in the constraints, so nothing to
  judge), verdict and pass-through latency, and the IR feed points. Each is
  seen to fail on its bad input (`make check-scripts`).
- `make ci` runs lock, design, bench, mutants, coverage and goals, the
  model tests, the flow through placement with its checks, the early
  sign-off and the floorplan check with its planted-fault case.

Open (each miss is listed in `signoff/pending`, figures of E11c):

- Electrical: 3 data pins over 320 ps of slew at SS (342 to 360 ps; 2 at
  FF): `longnet_46429515/A` behind 46 um of wire across the macro band,
  and `_68463_/B1` and `_46258_/B2` behind buffers of the routing stage's
  long-net step (`buffer_long_nets`, commit ede21cb) whose half-way point
  lay on a macro, so that legalization moved them back beside their
  drivers and the long wire stayed on their outputs. Such a buffer needs
  a legal point on the wire's path; after routing, a new buffer needs an
  incremental route, which does not converge on this design
  (`runs/backend.rst`, sections 4.3, 4.4, 8.3 and 13).
- Timing closes only through the ECO: the routed database of R11c read
  -68.2 ps of setup at SS and -14.0 ps of hold at FF (scan inputs of
  window rows behind a regrouped clock pair with 86 ps of wire); the ECO
  met both by threshold swaps, hold with 1.6 ps to spare at FF.
- `make signoff` at this commit was not run from an empty build folder;
  its stages were run one by one on the same inputs (run C2 did it whole
  at commit e3ddd78).
- Two mutants survive: a counter bit that needs 2^24 updates to show, and a
  refresh pointer bit that is correct at every grant, so no port shows it.

Runs after R8 (`runs/backend.rst`, sections 10 to 13):

- Run R9 (clock tree and routing of commit e3ddd78) with ECO E9: hold
  -7.1 ps at FF, port skew 82.8 ps at SS on the early side, 16 slew pins.
  E9b met slack. C2: `make signoff` from an empty build folder at commit
  e3ddd78; its figures equal E9's within 1 ps.
- E8b: R8 with the ECO of commit b2b15ae: SIGNOFF OPEN, port skew 58.7
  and 66.0 ps at TT and FF, 2 slew pins.
- Run R10 (clock tree and routing of commit b2b15ae) with ECO E10: SIGNOFF
  FAIL, hold -18.4 ps at FF into the compare stage's late-clocked reason
  register, port skew 57.4 ps at FF, 2 slew pins.
- Run R11 (R10's clock tree, routing of commit ede21cb): the routing
  stage's hold step on the reason register's own branches left -3.4 ps at
  FF (R10 -22.6). E11 (ECO of ede21cb): SIGNOFF FAIL, setup -2.7 ps,
  hold -1.1 ps, port skew 55.8 ps at FF, 1 slew pin. E11b (ECO of
  14ac505): SIGNOFF OPEN, slack met, port skew 55.8 ps at FF, 1 slew pin.
- Run R11c (clock tree of c83d87f, routing of ede21cb) with ECO E11c: the
  run of the figures above.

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
| `make eco`         | Threshold-swap ECO on the finished database: `build/sav/eco_final.gds` |
| `make signoff`     | Everything to GDS, the ECO and the views, then `signoff run` and every own check; fails on any of them. `SIGNED_STEM=final` signs off the database before the ECO |
| `make power-sources` | IR feed points from the finished database, to be copied to `signoff/sav_power.toml` |
| `make model`       | Murphi models (outside CI)                                  |
| `make check-scripts` | The own checks, each on a bad input on which it must fail |

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes.
