#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py
# Four-state reset check in Icarus on RTL and netlist
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent
TESTBENCH  = SCRIPT_DIR / "reset_xcheck.sv"
PACKAGE    = Path("rtl/sav_pkg.sv")
SEQUENCES  = ["both", "core", "ring"]
THREADS    = 3

KIT_MACROS = ["fakeram7_256x256", "fakeram_256x128"]
KIT_CELLS  = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS   = ["R", "L", "SL"]

# Flop output delay in ns, well under the 1.111 ns clock period
FLOP_DELAY = 0.010


def fail(message):
    print(f"reset_xcheck: FAIL: {message}")
    sys.exit(1)


def kit_dir():
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    return Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog"


# ----------------------------------------------------------------------------
# Kit models, corrected at run time
# ----------------------------------------------------------------------------

def macro_models(work):
    """The kit's fakeram models with writes that replace the row."""
    models = []
    for name in KIT_MACROS:
        text = (kit_dir() / f"{name}.v").read_text()

        # The kit ORs the write data into the old row, which hides unknown
        # and stale bits. A write must replace the row.
        text, writes = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "(wd_in)", text)

        # Icarus cannot read the specify block's edge path; it carries no delay
        text, blocks = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text,
                               flags=re.MULTILINE | re.DOTALL)
        if writes != 1 or blocks != 1:
            fail(f"the kit's {name} model has changed: {writes} writes, {blocks} specify blocks found")
        path = work / f"{name}.v"
        path.write_text(text)
        models.append(path)
    return models


def cell_models(work):
    """The kit's RVT cell models, renamed for each flavour that a netlist uses."""
    models = []
    for group in KIT_CELLS:
        found = sorted((kit_dir() / "stdcell").glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            fail(f"no single kit cell model for {group} in {kit_dir() / 'stdcell'}")
        text = found[0].read_text()

        # The models have no delays, so a flop on a deep clock-tree leaf
        # could take the new value of a flop on a shallow one. A small
        # delay on every flop and latch output keeps the routed clock tree
        # free of such races.
        if group == "SEQ":
            text, outputs = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                    rf"\1buf #({FLOP_DELAY}) (\2, \3);", text, flags=re.MULTILINE)
            if outputs == 0:
                fail(f"the kit's sequential model {found[0].name} has changed: no flop outputs found")
        text = "`timescale 1ns/1ps\n" + text
        for flavour in FLAVOURS:
            path = work / f"cells_{group}_{flavour}.v"
            path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(path)
    return models


def clock_gate_model():
    found = sorted((kit_dir() / "stdcell").glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if len(found) != 1:
        fail("no single kit model of the sequential cells")
    return found[0]


# Taps, fill and decap have no function and no pins
def physical_stubs(name, netlist, models, work):
    defined = set()
    for model in models:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.MULTILINE))
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\)\s*;", netlist.read_text(), re.MULTILINE))
    path = work / f"{name}_physical_stubs.v"
    path.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in sorted(used - defined)))
    return path


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def compile_design(name, sources, work):
    image = work / f"{name}.vvp"
    log   = work / f"{name}_compile.log"
    # The package goes ahead of the testbench, which imports it: the design's
    # own copy where its sources have one (the patched copy of release 1.3
    # lists build/unpoliced/src/rtl/sav_pkg.sv), else rtl/sav_pkg.sv, and
    # once only
    packages = [source for source in sources if source.name == PACKAGE.name]
    package  = packages[0] if packages else PACKAGE
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_xcheck", str(package), str(TESTBENCH)]
    command += [str(source) for source in sources if source.name != PACKAGE.name]
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in log.read_text().splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        fail(f"iverilog could not compile {name}; see {log}")
    return image


def run_sequence(image, sequence, work, name):
    log = work / f"{name}_{sequence}.log"
    with open(log, "w") as out:
        subprocess.run(["vvp", "-n", str(image), f"+sequence={sequence}"],
                       stdout=out, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.startswith("XCHECK")]
    verdict = "PASS" if "XCHECK PASS" in lines else "FAIL"
    if not lines:
        lines = [f"XCHECK FAIL no verdict; see {log}"]
    return sequence, verdict, lines


def check_design(name, sources, sequences, work):
    image = compile_design(name, sources, work)
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        results = list(pool.map(lambda sequence: run_sequence(image, sequence, work, name), sequences))
    failed = False
    for sequence, verdict, lines in results:
        print(f"{name:<8} {sequence:<5} {verdict}")
        for line in lines:
            if not line.startswith("XCHECK PASS"):
                print(f"    {line}")
        failed |= verdict != "PASS"
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after each reset.")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of the design description's")
    parser.add_argument("--design", default="design.json",
                        help="design description whose RTL files are checked (the patched copy's for the ECO)")
    parser.add_argument("--netlist", action="append", default=[], help="synthesized or final netlist, also checked")
    parser.add_argument("--sequences", default=",".join(SEQUENCES))
    parser.add_argument("--work", default="build/own_checks/reset_xcheck")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sequences = args.sequences.split(",")
    macros    = macro_models(work)

    passed = True

    # RTL, with the kit's clock gate cell
    if not args.rtl and not Path(args.design).is_file():
        fail(f"{args.design} does not exist")
    files = args.rtl if args.rtl else json.loads(Path(args.design).read_text())["files"]
    for path in files:
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    passed &= check_design("rtl", [Path(f) for f in files] + macros + [clock_gate_model()], sequences, work)

    # Netlists, with the kit's cell models
    if args.netlist:
        cells = cell_models(work)
    names = set()
    for netlist in args.netlist:
        netlist = Path(netlist)
        if not netlist.is_file():
            fail(f"{netlist} does not exist")
        name = netlist.stem if netlist.stem not in names else f"{netlist.parent.name}_{netlist.stem}"
        names.add(name)
        stubs = physical_stubs(name, netlist, cells, work)
        passed &= check_design(name, [netlist] + macros + cells + [stubs], sequences, work)

    print("reset_xcheck: " + ("PASS" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
