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
(M1 to M7) with six SRAM macros; the chip places eight copies
(Benitoite-SAV integration datasheet).

![Layout of run C8 (release 1.2): placed cells by class, the six macros in the south band with the channels between the pairs](runs/sav_layout.png)

The picture is drawn from the GDS of run C8 (release 1.2) by
`flow/layout_image.py` (`make image`): standard cells by class (logic
blue, flops amber, filler grey), the six SRAM macros as labelled boxes in
the south band, and the channels between the mirrored pairs; the supply
mesh is left out.

## Status

**Release 1.2 is commit 90fa27a (run C8), and it is signed off.** `make
signoff SIGNOFF_FLAGS="-j 10 --record"` from an empty build folder in a
fresh clone of 90fa27a, with an empty HOME and the Makefile's thread
counts (`THREADS=4`, `ROUTE_THREADS=10`), gave **SIGNOFF PASS sav: 28
passed** (frozen, antenna, rebuilt, levels, faults and record had nothing
to judge; record wrote the run's figures to `runs/signoff.csv`), and
all nine own checks passed. The release run on the same build
(`signoff run signoff/sav.toml -D build=build/sav -D stem=eco_final
--release`) gave **SIGNOFF PASS sav: 29 passed** (not applicable: frozen,
antenna, rebuilt, levels, faults; record passed against the recorded
figures, 20 of 20 items). The commits after 90fa27a change
documents, `runs/`, the project's own rows of `signoff/pending` and add one
probe (`scripts/probe_free_tracks.py`, which no make target or check runs);
no RTL, constraint, flow, check or sign-off configuration has changed
since, so the head signs off as 90fa27a does. Release 1.2 is handed over
from C8's signed database (`eco_final`) with the views that `make views`
builds (Benitoite-SAV integration datasheet). Release 1.1 (commit
9717dc1, run C4) was the previous signed release; release 1.0 (commit
e372886, run C3) was not signed off.

Release 1.2 changes the back end only; the RTL (frozen at 778e917), the
testbench, the constraints and the locked limits are those of release
1.1. The `clk` tree is regional (specification, section 8.3): the clock
reaches a point in each of eight regions of the floorplan through a
centre, feed and bank buffers, each clock gate is copied into the regions
that hold its registers (79 copies of the 36 gates, on the original's
enable nets), and two LVT buffer levels reach the registers; the feed
buffers are sized to balance the regions on placement estimates and once
on the global route. The clock port stands at the middle of the north
edge, the clock tree stage repairs no hold, the scan chains are stitched
again by clock leaf, the routing stage removes hold cells that its paths
do not need, and the ECO swaps threshold flavours (no clock cell for
hold) and then inserts delay cells for hold misses and larger drives on
setup paths under +3 ps (`flow/eco_insert.tcl`), routed incrementally.
In C8 that step added 2 delay cells and resized 9 cells, and took setup
at SS from -17.3 to +2.3 ps and hold at FF from -2.4 to +7.6 ps on its
extraction (back-end run record, section 19).

## Targets

Figures of run C8, the recorded sign-off run of release 1.2 (back-end run
record, section 19); sign-off's figures unless said otherwise.

| Target                                   | Required                 | Measured in C8                             |
|------------------------------------------|--------------------------|--------------------------------------------|
| Core clock, SS, 5% OCV, 33 ps setup uncertainty | 900 MHz, slack >= 0 | +2.3 ps (met; -49.2 ps routed, before the ECO, routing stage's extraction) |
| Setup at TT and FF, `func`               | slack >= 0               | +217.3, +300.5 ps                          |
| Hold at SS, TT and FF, `func` and `shift` | slack >= 0              | +35.9, +21.6, +7.6 ps (FF -2.4 ps before the ECO, routing stage's extraction) |
| Setup in `shift`                         | slack >= 0               | +623.9 ps at SS                            |
| Removal in `shift`                       | slack >= 0               | +90.8, +57.4, +38.3 ps                     |
| Ring clock                               | 100 MHz                  | met in both modes at every corner          |
| Port registers' clock latency            | within 55.6 ps of the mean of all the clock's registers | 41.1, 39.2, 39.4 ps at SS, TT, FF |
| Clock-pin slew at TT                     | at most 60 ps            | 21.8 ps                                    |
| Data and clock-tree slew                 | at most 320 ps           | 273.0 ps at SS, 264.4 at TT, 260.8 at FF (worst pin) |
| Port budgets, derates and exceptions     | as locked                | sdc, constrained, exceptions pass          |
| Verdict latency                          | at most 12 cycles        | 12                                         |
| Pass-through latency                     | exactly 2 cycles         | 2                                          |
| Check rate with updates waiting          | at least 421.8 Mpps      | 421.9 Mpps                                 |
| Outline (locked goal)                    | 37,100 to 37,900 um2     | 37,506.7 um2 (1.600:1), 56.1% utilized routed |
| Scan chains                              | 32, at most 500 flops    | 31 of 328 or 329 (clk), 1 of 140 (ring_clk); shift simulation passes on the final netlist |
| SLVT share                               | at most 25%              | 2.9% (ECO report; own check passes)        |
| Size                                     | about 50,000 cells       | 42,954 synthesized, 51,273 after routing and the ECO |
| Power, bench workload                    | (grid sized for 45 mW)   | 51.77 mW (estimate: typical-only SRAM views), clock network 4.19 mW, leakage 1.28 mW |
| Static IR drop per rail, bumps as sources | at most 2.5%            | 1.44% VDD, 1.17% VSS                       |
| DRC, LVS, routing                        | clean                    | pass (no marker outside the kit's stock rules; 0 shorts, 0 of 53,511 nets open) |
| Gate-level simulation, equivalence, RTL comparison, crossings, structure | pass | pass              |
| No shape above M7                        | none                     | own check passes on the GDS and the abstract |
| Mutants caught                           | 26 of 30, 14 of 20       | 29 of 30, 19 of 20                         |
| Coverage                                 | 90% lines and branches   | 100% lines, 98.6% branches                 |

Targets of the clock tree work for release 1.2 (own clock and hold-cell
reports and `make cell-origin` on C8's signed database, with the views'
SPEF; C4 is release 1.1):

| Target                                   | Required                 | C4 (release 1.1)     | C8 (release 1.2)     |
|------------------------------------------|--------------------------|----------------------|----------------------|
| `clk` latest register at SS              | at most 400 ps           | 664.0 ps             | 368.7 ps (met)       |
| `clk` skew at SS, registers not skewed on purpose | at most 80 ps   | 260.4 ps             | 109.2 ps (missed)    |
| `clk` at FF: min / mean / max, skew      | given                    | 235.4 / 310.3 / 418.9, 183.6 ps | 159.5 / 202.4 / 258.9, 99.4 ps |
| Hold cells                               | at most 4,000            | 12,241               | 2,346 (met; 2,344 from the routing stage, 2 from the ECO) |
| Cells after the ECO                      | at most 54,000           | 60,932               | 51,273 (met)         |
| Setup at SS before the ECO               | about -20 ps             | -65.4 ps             | -49.2 ps (missed)    |
| Hold at FF before the ECO, both modes    | met                      | -1.5 ps              | -2.4 ps at 1 endpoint (missed) |
| After the ECO: SIGNOFF PASS, hold at FF without a clock cell swapped | at least +5 ps | +6.3 ps on ten clock swaps | SIGNOFF PASS, +7.6 ps, no clock cell swapped (met) |
| Port registers from the mean at SS       | at most 55.6 ps          | 39.7 ps              | 41.1 ps (met)        |
| Power, bench workload                    | below 51.9 mW            | 51.9 mW              | 51.77 mW (met)       |

## Open

`signoff/pending` lists, as the project's own rows, the targets of the
clock tree work that three attempts (runs C5, C6, C7; C8 repeats C7's
tree and routing) missed, each with its best figure and cause (back-end
run record, sections 18 and 19):

- `clk` skew: 109.2 ps at SS and 99.4 ps at FF in C8 (target at most 80;
  C6 160.3, C4 260.4). The gates and their copies arrive over 80.1 ps,
  since the near regions already had the smallest feed buffer, and the
  registers of one region spread by up to 61 ps below their copies and
  root, which the tree does not balance (design review record, item
  RT-5).
- Timing before the ECO: setup at SS -49.2 ps (aim about -20 ps; C6
  -49.2, C7 -48.1) and hold at FF -2.4 ps at one endpoint (target: met),
  the same clock spread on paths between regions and between the copies
  of one region. The ECO closes both (setup +2.3 ps, hold +7.6 ps).
- Routing is not repeatable to the bit: C8's clock tree database is
  byte-identical to C7's, but its detailed route came out slightly
  different (routed setup at SS -49.2 against -48.1 ps), with the same
  thread counts.
- 101 long nets were left over the routing stage's bounds on its final
  global route (C4: 35).
- The insertion step's summary line on estimates after its edits reads a
  stale figure (-877.1 ps in C8); the step decides nothing on it (back-end
  run record, section 18.4).
- Two mutants survive: a compare of the counter read select that ignores
  address bit 8, whose effect shows only after 2^16 or 2^24 counts, and
  an inverted bit of the refresh set pointer, which changes only the order
  of refreshes (Benitoite-SAV integration datasheet, section 9.2).

Closed: the RTL (frozen at commit 778e917), the testbench (locked), the
models, the flow to GDS and views by make, the constraints of both modes,
every check of sign-off and every own check in run C8 (release 1.2), the
own clock and hold-cell reports, the review of the regional tree's plan
(design review record, section 5), and the targets of the clock tree work
on latency, hold cells, cells, hold after the ECO without a clock swap,
port registers and power. `make ci` passes.

## Building

The flow needs the tools of the ASAP7 implementation machine: Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7
platform in `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is
the project's sign-off: only its SIGNOFF PASS is signed off. `make model`
also needs rumur.

| Command            | Result                                                      |
|--------------------|-------------------------------------------------------------|
| `make ci`          | The test command: sign-off of lock, design, bench, mutants, coverage, placement and goals on CI's own placement, the model tests, the early sign-off, the floorplan check and its planted-fault case |
| `make signoff`     | Every stage from the stack set-up to GDS, the ECO and the hand-off views, then `signoff run` and every own check; fails on any of them. `SIGNOFF_FLAGS="-j 10 --record"` renews `runs/signoff.csv` |
| `make views`       | Hand-off views in `build/sav/views/`: GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode, stack set-up script |
| `make setup synth detail cts route finish eco` | The stages one by one; each is redone when the content of its inputs changes |
| `make cell-origin` | Cells of the signed database by the stage that added them |
| `make clock-report` | Latency, skew and depth of each clock tree of the signed database, at SS and FF |
| `make hold-cells`  | Hold cells of the signed database by endpoint, unit and cause, in each mode at FF |
| `make image`       | The layout picture above                                    |
| `make power-sources` | IR feed points from the finished database, for `signoff/sav_power.toml` |
| `make check-scripts` | The own checks, each on a bad input on which it must fail |
| `make model`       | Murphi models (outside CI)                                  |

`build/` may be a link to a folder elsewhere.

## Repository

| Folder        | Contents                                                        |
|---------------|-----------------------------------------------------------------|
| `rtl/`        | SystemVerilog RTL, one module per file, sizes in `sav_pkg`      |
| `tb/`         | Self-checking top-level testbench (12 runs)                     |
| `model/`      | Python reference model, case generator, Murphi models           |
| `tests/`      | Model tests (pytest), project-written cases and bad inputs      |
| `constraints/`| SDC by mode: `sav_func.sdc`, `sav_shift.sdc`                    |
| `flow/`       | Stack set-up, Yosys and OpenROAD stage scripts, make fragments  |
| `scripts/`    | Own checks for targets that sign-off does not measure, probes   |
| `signoff/`    | Sign-off configuration, locked limits, open items (`pending`)   |
| `doc/`        | Specification, interface, integration datasheet, design review, models (reST) |
| `runs/`       | Table of runs, run records (the back-end run record is `backend.rst`), layout picture, recorded figures |
