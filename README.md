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

LAYOUT_PICTURE

## Targets and measured results

FIGURES_TABLE

## State

STATE_TEXT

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
| `make finish`      | Routed database and GDS                                     |
| `make views`       | Hand-off views in `build/sav/views/`                        |
| `make signoff`     | Everything from a clean checkout, then `signoff run` and the own checks |
| `make model`       | Murphi models (outside CI)                                  |
| `make check-scripts` | The own checks, each on a bad input on which it must fail |

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes.
