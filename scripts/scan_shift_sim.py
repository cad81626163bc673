#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py
# Scan shift simulation through every chain of a netlist
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets (interface specification, section 12)
# ----------------------------------------------------------------------------

CHAINS_REQUIRED  = 32
CHAIN_MAX        = 500
FLOPS_OFF_CHAINS = 4            # the reset synchronizers' first stages

SCAN_ENABLE  = "scan_en"
SCAN_IN      = "scan_in"
SCAN_OUT     = "scan_out"
CLOCKS       = ("clk", "ring_clk")

# Ports that the testbench drives; every other input is held at 0
DRIVEN_PORTS = {"clk", "ring_clk", "scan_en", "test_mode", "rst_n", "ring_rst_n", SCAN_IN}

# A chain's length is the delay, up to SEARCH edges, at which the last
# WINDOW random bits out match the bits in. A false match at the wrong
# delay has a chance of 2 to the power -255.
THREADS      = 4
SEARCH       = 2000
WINDOW       = 256

SCRIPT_DIR   = Path(__file__).resolve().parent
TESTBENCH    = SCRIPT_DIR / "scan_shift_sim.sv"

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


def fail(message):
    print(f"scan_shift_sim: FAIL: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-25:]
        print("\n".join(tail))
        fail(f"{command[0]} stopped with exit code {result.returncode}; see {log}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def netlist_from_database(database, work):
    netlist = work / "scan_netlist.v"
    script  = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-threads", str(THREADS), "-no_init", "-no_splash", "-exit", str(script)],
        work / "write_netlist.log")
    return netlist


def instance_types(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                         re.MULTILINE)
    text = netlist.read_text(errors="replace")
    return {match.group(1) for match in pattern.finditer(text)} - KEYWORDS


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def kit_libraries(platform):
    libraries = sorted((platform / "lib").glob("asap7sc7p5t_*_TT_nldm_*.lib"))
    if len(libraries) < 15:
        fail(f"found {len(libraries)} typical cell libraries in {platform}/lib; run make setup")
    macros = sorted((platform / "lib").glob("fakeram*.lib"))
    return libraries, macros


def liberty_models(libraries, work):
    script = work / "cells.ys"
    lines  = [f"read_liberty -ignore_miss_func {lib}" for lib in libraries]
    lines.append(f"write_verilog -noattr {work / 'cells.v'}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "cells.log")
    text = (work / "cells.v").read_text()
    return set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.MULTILINE))


# The functional enable is held low: in shift mode only the test enable may
# open a gate, so a gate whose SE is not scan_en stops its registers here
CLOCK_GATE_MODEL = """\
module {name} (input CLK, input ENA, input SE, output GCLK);
  logic open_q;
  always_latch begin
    if (!CLK) open_q = SE;
  end
  assign GCLK = CLK & open_q;
endmodule
"""

MACRO_MODEL = """\
module {name} (
  input                     clk,
  input                     ce_in,
  input                     we_in,
  input  [{address}-1:0]    addr_in,
  input  [{bits}-1:0]       wd_in,
  output logic [{bits}-1:0] rd_out
);
  logic [{bits}-1:0] rows [{words}];
  always_ff @(posedge clk) begin
    if (ce_in && we_in) rows[addr_in] <= wd_in;
    if (ce_in) rd_out <= rows[addr_in];
  end
endmodule
"""


def extra_models(types, known, work):
    text = []
    for name in sorted(types - known):
        if name.startswith("ICG"):
            text.append(CLOCK_GATE_MODEL.format(name=name))
        elif name.startswith("fakeram"):
            size = re.search(r"_(\d+)x(\d+)$", name)
            if size is None:
                fail(f"no size in the macro name {name}")
            words, bits = int(size.group(1)), int(size.group(2))
            text.append(MACRO_MODEL.format(name=name, words=words, bits=bits,
                                           address=max(1, (words - 1).bit_length())))
        else:
            # Taps, fill and decap have no function and no pins
            text.append(f"module {name} ();\nendmodule\n")
    path = work / "extra_models.sv"
    path.write_text("\n".join(text))
    return path


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

def read_structure(netlist, libraries, macros, models, top, work):
    script = work / "structure.ys"
    lines  = [f"read_liberty -lib {lib}" for lib in libraries + macros]
    lines += [f"read_verilog -sv -lib -overwrite {models}",
              f"read_verilog {netlist}",
              f"hierarchy -top {top}",
              "opt_clean",
              f"write_json {work / 'structure.json'}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "structure.log")
    return json.loads((work / "structure.json").read_text())


class Structure:

    def __init__(self, design, top):
        module      = design["modules"][top]
        self.ports  = module["ports"]
        self.cells  = module["cells"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = ("cell", name, pin)

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if bits else None

    def source(self, bit):
        """The port or cell behind a bit, through buffers and inverters."""
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            if isinstance(bit, str):
                return ("constant", bit, None)
            found = self.driver.get(bit)
            if found is None:
                return ("undriven", None, None)
            kind, name, pin = found
            if kind == "port":
                return found
            cell_type = self.cells[name]["type"]
            if re.match(r"(BUF|HB|INV|CKINV)", cell_type):
                inputs = [p for p, d in self.cells[name]["port_directions"].items() if d == "input"]
                bit = self.pin_bit(name, inputs[0])
            else:
                return found
        return ("loop", None, None)


def structure_report(structure):
    findings = []
    scan_flops, other_flops, gates = [], [], []
    for name, cell in structure.cells.items():
        cell_type = cell["type"]
        if cell_type.startswith("SDF"):
            scan_flops.append(name)
        elif re.match(r"(DFF|DHL|DLL)", cell_type):
            other_flops.append(name)
        elif cell_type.startswith("ICG"):
            gates.append(name)

    # Test enables of the clock gates
    for gate in gates:
        kind, source, _ = structure.source(structure.pin_bit(gate, "SE"))
        if kind != "port" or source != SCAN_ENABLE:
            findings.append(f"clock gate {gate} takes SE from {kind} {source}, not from {SCAN_ENABLE}")

    # Scan flops behind clock gates
    gated = 0
    for flop in scan_flops:
        kind, source, _ = structure.source(structure.pin_bit(flop, "CLK"))
        if kind == "cell" and structure.cells[source]["type"].startswith("ICG"):
            gated += 1

    if len(other_flops) > FLOPS_OFF_CHAINS:
        shown = ", ".join(sorted(other_flops)[:10])
        findings.append(f"{len(other_flops)} flops are not scan flops, at most {FLOPS_OFF_CHAINS} may be: {shown}")

    return scan_flops, other_flops, gates, gated, findings


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def write_wrapper(structure, top, chains, work):
    connections = []
    for name, port in structure.ports.items():
        width = len(port["bits"])
        if port["direction"] == "input":
            value = name if name in DRIVEN_PORTS else f"{width}'b0"
        else:
            value = SCAN_OUT if name == SCAN_OUT else ""
        connections.append(f"    .{name} ({value})")
    text = [
        "module scan_shift_dut (",
        "  input              clk,",
        "  input              ring_clk,",
        "  input              scan_en,",
        "  input              test_mode,",
        "  input              rst_n,",
        "  input              ring_rst_n,",
        f"  input  [{chains - 1}:0]    scan_in,",
        f"  output [{chains - 1}:0]    scan_out",
        ");",
        f"  {top} u_design (",
        ",\n".join(connections),
        "  );",
        "endmodule",
    ]
    path = work / "scan_shift_dut.sv"
    path.write_text("\n".join(text) + "\n")
    return path


def simulate(netlist, cells, models, wrapper, chains, work):
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-CFLAGS", "-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "--top-module", "scan_shift_sim", "-Mdir", str(objects),
               f"-GCHAINS={chains}", f"-GSEARCH={SEARCH}", f"-GWINDOW={WINDOW}",
               str(TESTBENCH), str(wrapper), str(models), str(cells), str(netlist)]
    run(command, work / "build.log")
    log = work / "shift.log"
    run([str(objects / "Vscan_shift_sim"), "+verilator+rand+reset+2", "+verilator+seed+7"], log)
    text = log.read_text()
    if "SHIFT DONE" not in text:
        fail(f"the shift run did not finish; see {log}")
    results = {}
    for chain, name, length, inverted in re.findall(r"^CHAIN (\d+) run (\S+) length (-?\d+) inverted (\d)",
                                                     text, re.MULTILINE):
        results[(int(chain), name)] = (int(length), int(inverted))
    return results


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def judge(results, chains):
    rows, findings, total = [], [], 0
    for chain in range(chains):
        length, inverted = results.get((chain, "both"), (-1, 0))
        domains = [clock for clock in CLOCKS
                   if results.get((chain, clock)) == (length, inverted)]
        problems = []
        if length < 0:
            problems.append(f"broken: no delay up to {SEARCH} edges carries the pattern")
        elif length == 0:
            problems.append("broken: scan_in reaches scan_out through no flop")
        else:
            total += length
            if inverted != length % 2:
                problems.append(f"pattern arrives {'inverted' if inverted else 'true'}, "
                                f"not as {length} QN stages give it")
            if length > CHAIN_MAX:
                problems.append(f"{length} flops, more than {CHAIN_MAX}")
            if len(domains) != 1:
                problems.append("mixes clock domains: no single clock shifts it")
        domain = domains[0] if len(domains) == 1 else "mixed"
        rows.append((chain, domain, length, "; ".join(problems) or "pass"))
        findings += [f"chain {chain}: {problem}" for problem in problems]
    return rows, findings, total


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain.")
    parser.add_argument("design", help="netlist (.v) or database (.odb) with stitched chains")
    parser.add_argument("--top", default="sav")
    parser.add_argument("--work", default="build/own_checks/scan_shift")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "build/platform"))
    args = parser.parse_args()

    design = Path(args.design)
    if not design.is_file():
        fail(f"{design} does not exist")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    netlist = netlist_from_database(design, work) if design.suffix == ".odb" else design
    libraries, macros = kit_libraries(Path(args.platform))
    known  = liberty_models(libraries, work)
    types  = instance_types(netlist)
    models = extra_models(types, known, work)

    structure = Structure(read_structure(netlist, libraries, macros, models, args.top, work), args.top)
    for port in (SCAN_IN, SCAN_OUT, SCAN_ENABLE):
        if port not in structure.ports:
            fail(f"{args.top} has no port {port}")
    chains = len(structure.ports[SCAN_OUT]["bits"])
    if len(structure.ports[SCAN_IN]["bits"]) != chains:
        fail(f"{SCAN_IN} and {SCAN_OUT} differ in width")

    scan_flops, other_flops, gates, gated, findings = structure_report(structure)
    if chains < CHAINS_REQUIRED:
        findings.append(f"{chains} chains, fewer than {CHAINS_REQUIRED}")

    wrapper = write_wrapper(structure, args.top, chains, work)
    results = simulate(netlist, work / "cells.v", models, wrapper, chains, work)
    rows, chain_findings, total = judge(results, chains)
    findings += chain_findings
    if total != len(scan_flops):
        findings.append(f"the chains hold {total} flops, the netlist {len(scan_flops)} scan flops")

    # Report
    lines = [f"netlist             {netlist}",
             f"scan flops          {len(scan_flops)}",
             f"other flops         {len(other_flops)}",
             f"clock gates         {len(gates)}",
             f"gated scan flops    {gated} (shifted with every functional enable held low)",
             f"chains              {chains}",
             f"flops on chains     {total}",
             "",
             f"{'chain':>5}  {'clock':<9} {'flops':>6}  result"]
    lines += [f"{chain:>5}  {domain:<9} {length:>6}  {result}" for chain, domain, length, result in rows]
    lines.append("")
    lines += [f"FAIL {finding}" for finding in findings]
    lines.append("scan_shift_sim: " + ("FAIL" if findings else "PASS"))
    report = "\n".join(lines) + "\n"
    (work / "scan_shift.rpt").write_text(report)
    print(report, end="")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
