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

![Placed block: macro band in the south with three mirrored pairs, logic band in the north](runs/sav_placed.png)

The picture shows the placed database of run P3 (RTL commit 778e917, before
the clock tree and routing): the six macros in the south band as three
mirrored pairs, the pass-through stage columns at the west and east ends,
and the M6 and M7 supply mesh.

## Targets and measured results

The figures below come from RTL commit 778e917 (placement run P3, see
`runs/placement.rst`) and from the testbench and mutant runs at commit
a6c506e. Placement figures use ideal clocks and estimated wires. The block is
not signed off: no clock tree, routing or GDS of the current RTL exists yet.

| Target                                   | Required                 | Measured                                   | Source            |
|------------------------------------------|--------------------------|--------------------------------------------|-------------------|
| Core clock at SS, 5% OCV, 33 ps setup uncertainty | 900 MHz, slack >= 0 | -88.1 ps worst, -667 ps total, after placement | run P3 |
| Trial-netlist goal for that slack        | within 5% (about -55 ps) | -88.1 ps (7.9%), not met                   | run P3            |
| Ring clock                               | 100 MHz                  | +4,134 ps worst after placement            | run P3            |
| Hold at FF                               | slack >= 0               | not measured (no clock tree yet)           |                   |
| Port budgets and exceptions              | as locked                | sdc 23/23, constrained 19/19, exceptions 3/3 (early sign-off) | run P3 |
| Verdict latency                          | at most 12 cycles        | 12 (worst over all 12 bench runs)          | bench             |
| Pass-through latency                     | exactly 2 cycles         | 2                                          | bench             |
| Check rate with updates waiting          | at least 421.8 Mpps      | 421.9 Mpps                                 | bench, workload   |
| Rectangle, starting utilization          | 1.6:1, 48%               | 1.600, 48.0% (53.1% after repair)          | run P3            |
| Pin edges, macro orientation, chains     | as planned               | floorplan check passed                     | run P3            |
| Scan chains                              | 32, at most 500 flops    | 31 of 328 or 329 (clk), 1 of 140 (ring_clk) | run P3           |
| SLVT share                               | at most 25%              | 2.0% after repair                          | run P3            |
| Size                                     | about 50,000 cells       | 42,960 synthesized, 44,991 after repair (no taps or macros) | run P3 |
| Static IR drop per rail                  | at most 2.5%             | not measured (hand estimate 1.7%, specification section 10) | |
| No shape above M7                        | none                     | stack set-up checked; no GDS yet           | `make setup`      |
| Mutants caught                           | 26 of 30, 14 of 20       | 29 of 30, 19 of 20                         | sign-off mutants  |
| Coverage                                 | 90% lines and branches   | 100% lines, 98.6% branches                 | sign-off coverage |

## State

Closed at this commit:

- Specification, interface specification, design review table and the
  protocol models (`doc/`), with the reference model and its tests.
- Full RTL at `WINDOW_DEPTH` = 7, chosen by trial synthesis
  (`runs/synthesis_depth.rst`).
- The 12-run testbench passes on the RTL and on the RTL as Yosys reads it.
  `signoff run signoff/sav.toml --only lock,design,bench,mutants,goals`
  passes, and coverage passes.
- The flow through detailed placement with its checks, the early sign-off
  of the constraints on the placed database, and `make ci`.
- The own checks of `scripts/`, each seen to fail on its bad input
  (`make check-scripts`).

Open (each miss is listed in `signoff/pending`):

- Setup slack after placement is -88.1 ps on the S4 refill product; the
  trial-netlist goal of about -55 ps is not met (`runs/placement.rst`,
  section 4).
- Clock tree, routing, fill, GDS, the ECO stage, the hand-off views and the
  whole `signoff run` on the current RTL have not run. The back-end stage
  scripts (`flow/cts.tcl`, `route.tcl`, `finish.tcl`, `eco.tcl`,
  `views.tcl`, `gds.py`, `flow/backend.mk`) are committed as developed on a
  depth-8 development database; they have not run on the current RTL, and
  their results are not figures of this design.
- IR drop, DRC, LVS, gate-level simulation, equivalence and crossings wait
  for the routed database.
- RTL freeze is not declared.
- Two mutants survive: a counter bit that needs 2^24 updates to show, and a
  refresh pointer bit that is correct at every grant, so no port shows it.

The level is flat, so flat timing across a hierarchy does not apply. The
`signoff` command is the project's sign-off, and only SIGNOFF PASS counts.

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
| `make ci`          | The test command: sign-off of lock, design, bench and mutants, model tests, the flow through global placement with its checks, the early sign-off and the floorplan check |
| `make setup`       | Seven-metal technology LEF, abstracts, RC and layer map in `build/platform/` |
| `make synth`       | `build/sav/synth.v`                                         |
| `make detail`      | Placed and repaired database `build/sav/5_detail.odb`       |
| `make model`       | Murphi models (outside CI)                                  |
| `make check-scripts` | The own checks, each on a bad input on which it must fail |

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes.
