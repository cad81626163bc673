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

![Layout of run C4: placed cells by class, the six macros in the south band with the channels between the pairs](runs/sav_layout.png)

The picture is drawn from the GDS of run C4 by `flow/layout_image.py`:
standard cells by class (logic blue, flops amber, filler grey), the six
SRAM macros as labelled boxes in the south band, and the channels between
the mirrored pairs; the supply mesh is left out.

## Status

**The head of main is not signed off.** Release 1.1 (commit 9717dc1, run
C4) is the signed release: `make signoff` from an empty build folder in a
fresh clone gave **SIGNOFF PASS: 28 checks passed** (frozen, antenna,
rebuilt, levels and faults had nothing to judge; record wrote the run's
figures), every own check passed (all nine), and the release run
(`signoff run signoff/sav.toml --release`) gave SIGNOFF PASS, 29 passed.
Release 1.1 is handed over from C4's signed database with the views that
`make views` builds (Benitoite-SAV integration datasheet). Release 1.0
(commit e372886, run C3) was not signed off.

Since 9717dc1 the `clk` tree is regional (commit a49a289; specification,
section 8.3): the clock reaches a point in each of eight regions of the
floorplan through a centre, feed and bank buffers, each clock gate is
copied into the regions that hold its registers (79 copies of the 36
gates, on the original's enable nets), and two LVT buffer levels reach
the registers; the feed buffers are sized to balance the regions on
placement estimates and once on the global route. The clock port stands
at the middle of the north edge, the clock tree stage repairs no hold,
the scan chains are stitched again by clock leaf, the routing stage
removes hold cells that its paths do not need, and the ECO swaps no clock
cell for hold. After run C7 the ECO stage gained a second step
(`flow/eco_insert.tcl`, commits 78fa655 and b1d958f): delay cells for
hold misses, larger drives on setup paths under +3 ps, and drivers or
buffers for slow data nets, where the threshold swaps leave them, routed
incrementally. On C7's database (trial T11b) it took setup at SS to
+2.5 ps and hold at FF to +7.5 ps, and sign-off's slack and electrical
checks (`--only`) then found no miss. It has not yet run in `make
signoff` from an empty build folder, so the flow at the head has not been
signed off; the commits after b1d958f change documents only.

Run C7, `make signoff` from an empty build folder at commit a49a289 (2 h
59 min), gave **SIGNOFF FAIL sav (not signed off): 26 passed; failed:
electrical; open: slack**. Electrical failed only because its pending row
from C6 no longer had anything under it: every slew and capacitance item
passed, and the row is gone. Slack is open with one endpoint each: setup
at SS -16.9 ps and hold at FF -2.4 ps after the ECO
(back-end run record, section 18.2). All nine own checks passed. C7 is the
third attempt on the clock tree targets; the table of targets gives C4's
figures, those of the signed release, which `make signoff` rebuilds from a
checkout of commit 9717dc1, and C7's figures against the same targets are
in the list below and in the back-end run record, section 18.3.

## Targets

Figures of run C4: `make signoff SIGNOFF_FLAGS="-j 10 --record"` from an
empty build folder in a fresh clone of commit 9717dc1, whose sign-off run
was recorded (`runs/signoff.csv`; back-end run record, section 15).

| Target                                   | Required                 | Measured in C4                             |
|------------------------------------------|--------------------------|--------------------------------------------|
| Core clock, SS, 5% OCV, 33 ps setup uncertainty | 900 MHz, slack >= 0 | +5.3 ps (met; -65.4 ps routed, before the ECO) |
| Setup at TT and FF, `func`               | slack >= 0               | +178.0, +267.9 ps                          |
| Hold at SS, TT and FF, `func` and `shift` | slack >= 0              | +29.8, +16.4, +6.3 ps (FF -1.5 ps before the ECO) |
| Setup in `shift`                         | slack >= 0               | +644.2 ps at SS                            |
| Removal in `shift`                       | slack >= 0               | +78.2, +44.1, +27.6 ps                     |
| Ring clock                               | 100 MHz                  | met in both modes at every corner          |
| Port registers' clock latency            | within 55.6 ps of the mean of all the clock's registers | 39.7, 37.7, 37.9 ps at SS, TT, FF |
| Clock-pin slew at TT                     | at most 60 ps            | 33.9 ps                                    |
| Data and clock-tree slew                 | at most 320 ps           | 305.1 ps at SS, 287.7 at TT, 278.3 at FF (worst pin) |
| Port budgets, derates and exceptions     | as locked                | sdc, constrained, exceptions pass          |
| Verdict latency                          | at most 12 cycles        | 12                                         |
| Pass-through latency                     | exactly 2 cycles         | 2                                          |
| Check rate with updates waiting          | at least 421.8 Mpps      | 421.9 Mpps                                 |
| Outline (locked goal)                    | 37,100 to 37,900 um2     | 37,506.7 um2 (1.600:1), 58.7% utilized routed |
| Scan chains                              | 32, at most 500 flops    | 31 of 328 or 329 (clk), 1 of 140 (ring_clk); shift simulation passes on the final netlist |
| SLVT share                               | at most 25%              | 2.6% (own check passes)                    |
| Size                                     | about 50,000 cells       | 42,954 synthesized, 60,932 after routing and the ECO (cell table: back-end run record, section 15) |
| Power, bench workload                    | (grid sized for 45 mW)   | 51.9 mW (estimate: typical-only SRAM views) |
| Static IR drop per rail, bumps as sources | at most 2.5%            | 1.46% VDD, 1.21% VSS                       |
| DRC, LVS, routing                        | clean                    | pass (no marker outside the kit's stock rules; 0 shorts, 0 of 63,170 nets open) |
| Gate-level simulation, equivalence, RTL comparison, crossings, structure | pass | pass              |
| No shape above M7                        | none                     | own check passes on the GDS and the abstract |
| Mutants caught                           | 26 of 30, 14 of 20       | 29 of 30, 19 of 20                         |
| Coverage                                 | 90% lines and branches   | 100% lines, 98.6% branches                 |

## Open

`signoff/pending` lists the targets of the clock tree work that three
attempts (C5, C6, C7) missed, each with its best figure and cause
(back-end run record, section 18; own clock report at SS on the database
after the ECO, with the views' SPEF, unless said otherwise). It no longer
lists slack: C7's one setup and one hold miss after the ECO (setup at SS
-16.9 ps from `u_issue.session_s2_q[123]` to `u_compare.reason_q[2]/D`,
hold at FF -2.4 ps into `u_forward` `prefix_s5_q[103]/D`) are met on C7's
database by the ECO's insertion step (trial T11b: setup +2.5 ps, hold
+7.5 ps), and a sign-off run of the head with a slack miss therefore
fails rather than stays open. Until a clean run at the head passes, the
head is not signed off:

- `clk` skew: 109.3 ps at SS and 99.5 ps at FF (target at most 80; C6
  160.3, C4 260.4). The gates and their copies arrive over 80.1 ps, since
  the near regions already had the smallest feed buffer, and the registers
  of one region spread by up to 61 ps below their copies and root, which
  the tree does not balance (design review record, item RT-5).
- Timing before the ECO: setup at SS -48.1 ps (aim about -20 ps; C6
  -49.2) and hold at FF -2.4 ps at one endpoint (target: met; C6 -14.1).
- After the ECO: SIGNOFF PASS and hold at FF of at least +5 ps without a
  clock cell swapped for hold (C7: slack open, hold -2.4 ps, no clock cell
  swapped for hold).
- Release 1.2 is not made: no run at the head has passed sign-off.
- 101 long nets were left over the routing stage's bounds on its final
  global route in C7 (C4: 35).
- Two mutants survive: a compare of the counter read select that ignores
  address bit 8, whose effect shows only after 2^16 or 2^24 counts, and
  an inverted bit of the refresh set pointer, which changes only the order
  of refreshes (Benitoite-SAV integration datasheet, section 9.2).

Met in C7 against the targets of the clock tree work: `clk` latest
register 368.9 ps at SS (at most 400; C6 524.7, C4 664.0), mean 308.9
ps; hold cells 2,344 (at most 4,000; C6 3,996, C4 12,241); cells after
the ECO 51,271 (at most 54,000; C6 54,128, C4 60,932); power on the bench
workload 51.77 mW (below C4's 51.9 mW; C6 55.2), of which the clock
network 4.19 mW and leakage 1.28 mW; port registers within 41.2 ps of
the mean at SS (at most 55.6); clock-pin slew 21.8 ps at TT; IR drop
1.44% on VDD and 1.17% on VSS; utilization 56.1%; every slew and
capacitance limit.

Closed: the RTL (frozen at commit 778e917), the testbench (locked), the
models, the flow to GDS and views by make, the constraints of both modes,
every check of sign-off and every own check in run C4 (release 1.1), the
own clock and hold-cell reports, the review of the regional tree's plan
(design review record, section 5) and, in C7, sign-off's logic checks
(equivalence, RTL comparison, gate-level simulation, structure, crossings)
on the netlist with the gate copies, DRC, LVS, clocks, power, IR drop
and all nine own checks. `make ci` passes.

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
