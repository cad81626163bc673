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
(`doc/integration.rst`).

![Layout of run C3: placed cells by class, the six macros in the south band with the channels between the pairs](runs/sav_layout.png)

The picture is drawn from the GDS of run C3 by `flow/layout_image.py`:
standard cells by class (logic blue, flops amber, filler grey), the six
SRAM macros as labelled boxes in the south band, and the channels between
the mirrored pairs; the supply mesh is left out.

## Status

Not signed off. Run C3, `make signoff` from an empty build folder in a
fresh clone of commit e372886 (the release 1.0 commit), gave **SIGNOFF
FAIL: 27 checks passed, electrical failed** on one pin, 322.9 ps of slew
at SS against the limit of 320 ps; every own check passed
(all nine, in 3 h 9 min for the whole make). The release run on the same build (`signoff run
signoff/sav.toml --release`) gave SIGNOFF FAIL, 28 passed (the
record check too), failed: electrical, on the same pin. The electrical item is now
listed in `signoff/pending` with its figure and cause; a sign-off run with
that row was not run. Release 1.0 is therefore not signed off; it is handed over from
C3's routed database with the views that `make views` builds
(`doc/integration.rst`).

The figures below and `runs/signoff.csv` come from C3's recorded sign-off
run. This README, the datasheet, the run records and `signoff/pending`
were brought to C3's figures at later commits that change no RTL,
constraint, flow or script file.

## Targets

Figures of run C3: `make signoff SIGNOFF_FLAGS="-j 10 --record"` from an empty build folder in a fresh
clone of commit e372886, whose sign-off run was recorded (`runs/signoff.csv`,
run record `runs/backend.rst`, section 14).

| Target                                   | Required                 | Measured in C3                             |
|------------------------------------------|--------------------------|--------------------------------------------|
| Core clock, SS, 5% OCV, 33 ps setup uncertainty | 900 MHz, slack >= 0 | +7.2 ps (met; -49.1 ps routed, before the ECO) |
| Setup at TT and FF, `func`               | slack >= 0               | +175.3, +266.9 ps                          |
| Hold at SS, TT and FF, `func` and `shift` | slack >= 0              | +30.5, +14.8, +6.5 ps (FF -1.3 ps before the ECO) |
| Setup in `shift`                         | slack >= 0               | +642.7 ps at SS                            |
| Removal in `shift`                       | slack >= 0               | +79.4, +44.4, +27.9 ps                     |
| Ring clock                               | 100 MHz                  | met in both modes at every corner          |
| Port registers' clock latency            | within 55.6 ps of the mean of all the clock's registers | 35.6, 34.9, 37.3 ps at SS, TT, FF |
| Clock-pin slew at TT                     | at most 60 ps            | 35.9 ps                                    |
| Data and clock-tree slew                 | at most 320 ps           | **not met**: 1 pin at 322.9 ps at SS (none at TT and FF) |
| Port budgets, derates and exceptions     | as locked                | sdc, constrained, exceptions pass          |
| Verdict latency                          | at most 12 cycles        | 12                                         |
| Pass-through latency                     | exactly 2 cycles         | 2                                          |
| Check rate with updates waiting          | at least 421.8 Mpps      | 421.9 Mpps                                 |
| Outline (locked goal)                    | 37,100 to 37,900 um2     | 37,506.7 um2 (1.600:1), 58.6% utilized routed |
| Scan chains                              | 32, at most 500 flops    | 31 of 328 or 329 (clk), 1 of 140 (ring_clk); shift simulation passes on the final netlist |
| SLVT share                               | at most 25%              | 2.6% (ECO report; own check passes)        |
| Size                                     | about 50,000 cells       | 42,954 synthesized, 60,794 after routing and the ECO (cell table: `runs/backend.rst`, section 14) |
| Power, bench workload                    | (grid sized for 45 mW)   | 51.8 mW (estimate: typical-only SRAM views) |
| Static IR drop per rail, bumps as sources | at most 2.5%            | 1.46% VDD, 1.22% VSS                       |
| DRC, LVS, routing                        | clean                    | pass (no marker outside the kit's stock rules; 0 shorts, 0 of 63,032 nets open) |
| Gate-level simulation, equivalence, RTL comparison, crossings, structure | pass | pass              |
| No shape above M7                        | none                     | own check passes on the GDS and the abstract |
| Mutants caught                           | 26 of 30, 14 of 20       | 29 of 30, 19 of 20                         |
| Coverage                                 | 90% lines and branches   | 100% lines, 98.6% branches                 |

## Open

- Electrical (`signoff/pending`): one pin over the slew limit in C3,
  322.9 ps at SS at `u_passthru.east_q[432]/D`. Its net, a pass-through bus
  bit from a BUFx10 SLVT in the prefix channel to the east stage column,
  has 95 um between pins and was routed over 249.6 um round the macro
  band; no faster flavour of its driver exists, and the routing stage's
  long-net step did not take the net. The cause of the class: over the
  macros M6 is the only horizontal layer, and nets between the band's
  channels that do not fit there are routed round through the logic band
  (130 of 2,033 such nets in E11c). Closing it needs the repeaters of
  those nets, the bus's among them, planned on their route before
  detailed routing (`runs/backend.rst`, section 14).
- Timing from the routing stage: C3 routed at -49.1 ps of setup at SS and
  -1.3 ps of hold at FF; the ECO's threshold swaps took them to +7.2 and
  +6.5 ps. The aim of about -20 ps before the ECO is not met.
- Cells: 60,794 against about 50,000 planned; hold cells are 12,241 of
  them (cell table in `runs/backend.rst`, section 14).
- Two mutants survive: a compare of the counter read select that ignores
  address bit 8, whose effect shows only after 2^16 or 2^24 counts, and
  an inverted bit of the refresh set pointer, which changes only the order
  of refreshes (`doc/integration.rst`, section 9.2).

Closed: the RTL (frozen at commit 778e917), the testbench, the models,
the flow to GDS and views by make, the constraints of both modes, and
every other check of sign-off and every own check in run C3. `make ci`
passes.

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
| `runs/`       | Table of runs, run records, layout picture, recorded figures    |
