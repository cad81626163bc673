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
  SIGNOFF PASS (28 passed), `--release` SIGNOFF PASS (29 passed).
- Release 1.3 (unpoliced rate profiles, an ECO on release 1.2's database)
  is not made. Run C12 (`make signoff` on a new machine from an empty
  build folder, with the RTL, constraints and flow of 50db783, which later
  commits leave unchanged) signed off the rebuilt base (SIGNOFF PASS, 28 passed); the ECO's
  configuration missed nets_rerouted (156, goal at most 120), which
  `signoff/pending` lists, so its verdict is SIGNOFF OPEN (*Run C12 and
  trial T15*).

## Targets

Figures of C8 (release 1.2) and of C12 (sign-off of both configurations;
*Run C12 and trial T15*, sections 2 and 4).

| Target | Required | C8 (1.2) | C12 base | C12 ECO |
|---|---|---|---|---|
| Setup at SS, `func` | >= 0 | +2.3 ps | +7.2 ps | +7.4 ps |
| Setup at TT, FF | >= 0 | +217.3, +300.5 | +217.4, +300.5 | +217.0, +300.5 |
| Hold at SS, TT, FF (both modes) | >= 0 | +35.9, +21.6, +7.6 | +35.9, +21.6, +7.3 | +35.9, +21.2, +7.3 |
| `shift`: setup at SS, TT, FF | >= 0 | +623.9 ps | +623.9, +742.2, +808.4 | same as base |
| Port registers from clock mean | <= 55.6 ps | 41.1 ps | 41.2 ps | 41.2 ps |
| Slew: clock pins | <= 60 ps | 21.8 ps | 21.8 ps | 21.8 ps |
| Verdict, pass-through latency | <= 12, = 2 | 12, 2 | 12, 2 | 12, 2 |
| Check rate, updates waiting | >= 421.8 Mpps | 421.9 | 421.9 | 421.9 |
| Outline | 37,100 to 37,900 um2 | 37,506.7 | 37,506.7 | 37,506.7 |
| SLVT share | <= 25% | 2.9% | 2.9% | pass |
| Cells | about 50,000 | 51,273 | 51,273 | 51,306 |
| IR drop VDD; power | <= 2.5% | 1.44%; 51.77 mW | 1.44%; 51.77 mW | 1.44%; 51.78 mW |
| DRC, LVS, equivalence | pass | pass | pass | pass |
| Mutants; coverage | 26/30, 14/20; 90% | 29/30, 19/20; 100% | same | same |
| ECO: cells added, removed; nets | <= 40, 0; <= 120 | - | - | 33, 0; 156 (missed) |
| `clk` skew at SS (own clock report) | <= 80 ps | 109.2 ps (missed) | not measured | not measured |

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

- Release 1.3 not made (*Run C12 and trial T15*, section 5).
- ECO: 156 nets rerouted against a goal of 120 (`signoff/pending`); the edit changes the pins of 106 nets and the router moves untouched nets around the new cells. A route that held every untouched wire left markers at the new cells' pins (*Run C12 and trial T15*, section 3).
- Insertion step: setup +7.2 ps at SS in C12, +0.6 ps in C11 (*Run C12 and trial T15*, section 2).
- A route stopped by DRT-1231 keeps a stale marker count; judged in a session of its own (*Trial T12*).
- Detailed route not repeatable: the routing stage's in-session router state (*Probe: repeatability of the detailed route*, section 3).
- `clk` skew not measured in C12; 111.8 ps at SS in C11 (C8 109.2), target 80 ps (*Run C11*, section 2; *Run C8 and release 1.2*, section 4).
- Timing before the ECO: setup -48.4 ps at SS, hold -2.4 ps at FF in C12 (*Run C12 and trial T15*, section 2).
- The insertion step's stale summary line (*Run C11*, section 2).
- Two surviving mutants (*Benitoite-SAV integration datasheet*, section 9.2).
