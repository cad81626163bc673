# Benitoite-SAV

Benitoite-SAV (level `sav`) is the subscriber source-address validation and
policing block of a broadband network gateway chip, which places eight
copies. For each header descriptor it finds the subscriber's session in a
512-set, two-way table, checks the source MAC and the IPv4 address or IPv6
delegated prefix, runs a two-rate token-bucket policer and sends a 32-bit
verdict east, one check every two cycles at 900 MHz. It is built flat in ASAP7 on seven
metals (M1 to M7) with six SRAM macros.

![Layout of run C8 (release 1.2): cells by class, the six macros in the south band](runs/sav_layout.png)

The picture is drawn from the GDS of run C8 by `flow/layout_image.py`
(`make image`).

## Status

- **The head is not signed off.** Release 1.2 is commit 90fa27a (run C8):
  `make signoff` from an empty build folder gave SIGNOFF PASS (28 passed),
  `--release` SIGNOFF PASS (29 passed).
- Release 1.3 (unpoliced rate profiles, an ECO on release 1.2's database)
  is not made. Its first clean run, C10 (`make signoff` at b2e1f58), gave the
  rebuilt base SIGNOFF FAIL on slack: the insertion step's route stopped on
  DRT-1231, ended at 71 markers and passed its input through. The ECO stage
  then stopped the same way (584 markers), but sign-off found its kept
  database's routing clean; it failed only on the base's slack and on goals
  (*Run C10*, section 2).

## Targets

C8 is release 1.2 (*Run C8 and release 1.2*, section 5). C10 ran at
b2e1f58 (*Run C10, the first clean run for release 1.3*). The ECO column is
sign-off (configuration of e5e1093) of the database that the ECO stage of
ab85c06 kept on C10's base: a diagnostic, not a release.

| Target | Required | Base: C8 (1.2) | Base: C10 | ECO on C10 |
|---|---|---|---|---|
| Setup at SS, `func` | >= 0 | +2.3 ps | -7.7 ps | -7.7 ps |
| Setup at TT, FF | >= 0 | +217.3, +300.5 | +220.2, +300.6 | +220.9, +300.6 |
| Hold at SS, TT, FF | >= 0 | +35.9, +21.6, +7.6 | +36.9, +15.3, -1.1 | +36.9, +15.3, -1.1 |
| `shift`: setup at SS | >= 0 | +623.9 ps | +623.2 ps | +623.2 ps |
| Port registers from clock mean | <= 55.6 ps | 41.1 ps | 40.6 ps | 40.8 ps |
| Slew: clock pins | <= 60 ps | 21.8 ps | 22.5 ps | 22.5 ps |
| Verdict, pass-through latency | <= 12, = 2 | 12, 2 | 12, 2 | 12, 2 |
| Check rate, updates waiting | >= 421.8 Mpps | 421.9 | 421.9 | 421.9 |
| Outline | 37,100 to 37,900 um2 | 37,506.7 | 37,506.7 | 37,506.7 |
| SLVT share | <= 25% | 2.9% | 2.9% | not run |
| Cells | about 50,000 | 51,273 | 51,248 | 51,281 |
| IR drop, power | <= 2.5% | 1.44%, 51.77 mW | 1.45%, 51.76 mW | 1.45%, 51.77 mW |
| DRC, LVS, equivalence | pass | pass | pass | pass |
| Mutants; coverage | 26/30, 14/20; 90% | 29/30, 19/20; 100% | same | same |
| ECO: cells added, removed; nets | <= 40, 0; <= 120 | - | - | 33, 0; 173 (missed) |
| `clk` skew at SS | <= 80 ps | 109.2 ps (missed) | not measured | not measured |

## Build

The tools are Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, rumur for
`make model`, and `signoff`, the project's sign-off tool: only its SIGNOFF
PASS is signed off (*Benitoite-SAV build guide*).

| Command | Result |
|---|---|
| `make ci` | The test command: CI's sign-off checks, model tests, early sign-off, floorplan check |
| `make signoff` | Both configurations: every stage to GDS, the ECOs and views, then `signoff run` and the own checks on each |
| `make unpoliced` | The release 1.3 ECO on `build/sav`'s `eco_final`, in `build/unpoliced` |
| `make views` | Hand-off views in `build/sav/views/` |
| `make setup synth detail cts route finish eco` | The stages one by one |
| `make cell-origin clock-report hold-cells` | Own reports on the signed database |
| `make image` | The layout picture |
| `make power-sources` | IR feed points |
| `make check-scripts` | Own checks on bad inputs |
| `make model` | Murphi models (outside CI) |

## Open

- Release 1.3 not signed off (*Run C10, the first clean run for release 1.3*).
- Insertion step and ECO stage: a route stopped by DRT-1231 keeps a stale marker count, so both rejected layouts that sign-off's router check passes; the insertion's own layout still missed setup by 10.6 ps (*Run C10*, sections 2.2 to 3).
- ECO: 173 nets rerouted against a goal of 120 (*Run C10*, section 2).
- Detailed route not repeatable: the routing stage's in-session router state (*Probe: repeatability of the detailed route*, section 3).
- `clk` skew 109.2 ps at SS, target 80 ps (*Run C8 and release 1.2*, section 4).
- Timing before the ECO: setup -48.6 ps at SS, hold -1.1 ps at FF in C10 (*Run C10*, section 1.1).
- 95 long nets over the routing stage's bounds in C10 (*Run C10*, section 1.1).
- The insertion step's stale summary line (*Trials T10 to T11b on the ECO insertion step*, section 3).
- Two surviving mutants (*Benitoite-SAV integration datasheet*, section 9.2).
