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

![Routed block of run R3: macro band in the south with three mirrored pairs, M6 and M7 supply mesh over the whole core](runs/sav_layout.png)

The picture shows the GDS of run R3 (RTL commit 778e917, placement run P5),
drawn from M2 to M7 by `flow/layout_image.py`: the supply mesh of M6 and M7
straps covers the core, the six macros sit in the south band.

## Targets and measured results

The figures below come from the whole sign-off run of run R3
(`signoff run signoff/sav.toml -D build=... -D stem=final --record`,
figures in `runs/signoff.csv`), made on RTL commit 778e917 with the flow of
commit fa8d5b0 (`runs/backend.rst`), unless the source says otherwise. The
verdict was SIGNOFF OPEN: 25 checks passed, slack, clocks and electrical
are open.

| Target                                   | Required                 | Measured                                   | Source            |
|------------------------------------------|--------------------------|--------------------------------------------|-------------------|
| Core clock at SS, 5% OCV, 33 ps setup uncertainty | 900 MHz, slack >= 0 | -24.9 ps, 29 endpoints (not met)           | R3 sign-off       |
| Hold at FF, both modes                   | slack >= 0               | -16.4 ps, 57 scan inputs (not met)         | R3 sign-off       |
| Removal in `shift`                       | slack >= 0               | -14.4 ps at the reset synchronizers (not met) | R3 sign-off    |
| Ring clock                               | 100 MHz                  | met in both modes at every corner          | R3 sign-off       |
| Trial-netlist slack after placement      | within 5% (about -55 ps) | -5.8 ps                                    | run P5            |
| Port registers' clock arrival            | within 5% of the period of the mean | 122.4 ps at SS (not met)        | R3 sign-off       |
| Clock-pin slew at TT                     | at most 60 ps            | 158 ps on 15 `ring_clk` registers (not met) | R3 sign-off      |
| Data and clock-tree slew                 | at most 320 ps           | 379 ps on 49 clock-buffer inputs (not met) | R3 sign-off       |
| Port budgets, derates and exceptions     | as locked                | sdc, constrained, exceptions pass          | R3 sign-off       |
| Verdict latency                          | at most 12 cycles        | 12 (worst over all 12 bench runs)          | bench             |
| Pass-through latency                     | exactly 2 cycles         | 2                                          | bench             |
| Check rate with updates waiting          | at least 421.8 Mpps      | 421.9 Mpps                                 | bench, workload   |
| Rectangle, starting utilization          | 1.6:1, 48%               | 1.600, 48.0% (56.7% routed)                | run P5, R3        |
| Pin edges, macro orientation, chains     | as planned               | floorplan check passed                     | run P5            |
| Scan chains                              | 32, at most 500 flops    | 31 of 328 or 329 (clk), 1 of 140 (ring_clk); shift simulation passes on the final netlist | R3 |
| SLVT share                               | at most 25%              | 1.78%                                      | R3, own check     |
| Size                                     | about 50,000 cells       | 42,954 synthesized, 54,886 placed (no fill or taps) | R3 sign-off |
| Power on the bench workload              | (grid sized for 45 mW)   | 50.3 mW, of which 33.5 mW in the macros    | R3 sign-off       |
| Static IR drop per rail, bumps as sources | at most 2.5%            | 1.41% VDD, 1.19% VSS                       | R3 sign-off       |
| DRC, LVS, routing                        | clean                    | pass (no marker outside the kit's stock rules) | R3 sign-off   |
| Gate-level simulation, equivalence, RTL comparison, crossings, structure | pass | pass                 | R3 sign-off       |
| No shape above M7                        | none                     | own check passes on the GDS and the abstract | R3              |
| Mutants caught                           | 26 of 30, 14 of 20       | 29 of 30, 19 of 20                         | R3 sign-off       |
| Coverage                                 | 90% lines and branches   | 100% lines, 98.6% branches                 | R3 sign-off       |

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
- A whole sign-off run (R3) with 25 checks passing, among them DRC, LVS,
  routing, grid, IR drop with the bumps as sources, power, gate-level
  simulation, equivalence, the RTL comparison, crossings and structure.
- The own checks run by `make signoff`, all passing on run R3: scan shift
  through every chain on the final netlist, four-state reset simulation on
  the RTL, the synthesized and the final netlist, SLVT share, no shape
  above M7, core utilization, clock insertion at the port registers (a
  report), clock-path slew (no limit in the constraints, so nothing to
  judge), verdict and pass-through latency, and the IR feed points. Each is
  seen to fail on its bad input (`make check-scripts`).
- `make ci` runs lock, design, bench, mutants, coverage and goals, the
  model tests, the flow through placement with its checks, the early
  sign-off and the floorplan check with its planted-fault case.

Open (each miss is listed in `signoff/pending`):

- Slack: setup -24.9 ps at SS on the policer's profile select, hold -16.4
  ps at FF on scan inputs, and removal in `shift` at the reset
  synchronizers, which the flow's repair does not see because it reads only
  the functional constraints. The ECO stage (`flow/eco.tcl`, `make eco`)
  repairs setup and hold in both modes and splits slow clock nets; on run
  R3 its estimate reached -17.6 ps of setup with hold met, but its
  incremental route stopped on a pin without access point (DRT-1231), the
  fallback rerouted every net, and the routed result was worse (-85.4 ps
  setup, -93.4 ps hold), so it is not signed off (`runs/backend.rst`,
  section 4.3).
- Clocks: port skew (the first register of each scan chain counts as a port
  register through `scan_in`, and the pass-through output stage's leaves in
  the south-east corner hang on a branch buffer about 95 um away) and
  clock-pin slew at TT on one `ring_clk` leaf.
- Electrical: leaf-buffer inputs on gated branches whose branch buffers
  stand far from their loads.
- Two mutants survive: a counter bit that needs 2^24 updates to show, and a
  refresh pointer bit that is correct at every grant, so no port shows it.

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
