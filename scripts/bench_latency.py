#!/usr/bin/env python3
# ============================================================================
# bench_latency.py
# Verdict and pass-through latency that the testbench prints
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# The corrected kit macro models come from the four-state check
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from reset_xcheck import macro_models  # noqa: E402

# Interface specification: verdict within 12 cycles, pass-through exactly 2
VERDICT_MAX  = 12
PASS_THROUGH = 2

VERDICT_FIGURE      = "verdict_latency"
PASS_THROUGH_FIGURE = "passthru_latency"

THREADS = 4

# Behavioural clock gate for Verilator, which has no UDPs: the latch is
# open while the clock is low
CLOCK_GATE_MODEL = """\
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  logic open_q;
  always_latch begin
    if (!CLK) open_q = ENA | SE;
  end
  assign GCLK = CLK & open_q;
endmodule
"""


def fail(message):
    print(f"bench_latency: FAIL: {message}")
    sys.exit(1)


def build_bench(design, work):
    models = macro_models(work)
    gate = work / "clock_gate.sv"
    gate.write_text(CLOCK_GATE_MODEL)
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS),
               "--timescale", bench.get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", str(work / "obj")]
    command += design["files"] + [str(model) for model in models] + [str(gate)] + bench["files"]
    log = work / "build.log"
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("\n".join(log.read_text().splitlines()[-20:]))
        fail(f"the testbench did not build; see {log}")
    return work / "obj" / f"V{bench['top']}"


def run_bench(binary, plusargs, period, work):
    # A plusarg may hold a path (the ECO's replay run reads
    # +cases=build/unpoliced/src/tests/cases), which a file name can't
    name = ",".join(arg.lstrip("+") for arg in plusargs.split())
    name = re.sub(r"[^A-Za-z0-9_.,=-]", "_", name)
    log  = work / f"run_{name}.log"
    with open(log, "w") as out:
        subprocess.run([str(binary)] + plusargs.split() + [f"+period_ns={period}"],
                       stdout=out, stderr=subprocess.STDOUT, timeout=600)
    return log


def read_run(log):
    text  = Path(log).read_text(errors="replace")

    # Verilator ends a run with report lines of its own, each opened by "- "
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    figures = {}
    for name, value in re.findall(r"^FIGURE\s+(\S+)\s+(-?[0-9.]+)\s*$", text, re.MULTILINE):
        figures.setdefault(name, []).append(float(value))
    passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    return passed, figures


def main():
    parser = argparse.ArgumentParser(description="Read the latency figures that the testbench prints.")
    parser.add_argument("--log", nargs="*", help="read these run logs in place of building and running the bench")
    parser.add_argument("--work", default="build/own_checks/bench_latency")
    parser.add_argument("--design", default="design.json",
                        help="design description whose bench is built (the patched copy's for the ECO)")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    if args.log:
        logs = [Path(log) for log in args.log]
        for log in logs:
            if not log.is_file():
                fail(f"{log} does not exist")
    else:
        if not Path(args.design).is_file():
            fail(f"{args.design} does not exist")
        design = json.loads(Path(args.design).read_text())
        period = design["clocks"][0]["period_ns"]
        binary = build_bench(design, work)
        with ThreadPoolExecutor(max_workers=THREADS) as pool:
            logs = list(pool.map(lambda plusargs: run_bench(binary, plusargs, period, work),
                                 design["bench"]["plusargs"]))

    findings = []
    verdict, through = [], []
    print(f"{'run':<28} {'bench':<6} {'verdict':>8} {'through':>8}")
    for log in logs:
        passed, figures = read_run(log)
        run_verdict = max(figures.get(VERDICT_FIGURE, [0])) if VERDICT_FIGURE in figures else None
        run_through = figures.get(PASS_THROUGH_FIGURE, [])
        verdict += figures.get(VERDICT_FIGURE, [])
        through += run_through
        print(f"{log.stem.removeprefix('run_'):<28} {'pass' if passed else 'FAIL':<6} "
              f"{'-' if run_verdict is None else int(run_verdict):>8} "
              f"{'-' if not run_through else ','.join(str(int(v)) for v in sorted(set(run_through))):>8}")
        if not passed:
            findings.append(f"{log} does not end in BENCH PASS, so its figures are not taken")

    if not verdict:
        findings.append(f"no run prints 'FIGURE {VERDICT_FIGURE} N'")
    elif max(verdict) > VERDICT_MAX:
        findings.append(f"verdict latency {int(max(verdict))} cycles, more than {VERDICT_MAX}")
    if not through:
        findings.append(f"no run prints 'FIGURE {PASS_THROUGH_FIGURE} N'")
    elif set(through) != {PASS_THROUGH}:
        shown = ", ".join(str(int(value)) for value in sorted(set(through)))
        findings.append(f"pass-through latency {shown} cycles, not exactly {PASS_THROUGH}")

    print()
    if verdict:
        print(f"verdict latency       {int(max(verdict))} cycles at most (limit {VERDICT_MAX})")
    if through:
        print(f"pass-through latency  {', '.join(str(int(v)) for v in sorted(set(through)))} cycles "
              f"(exactly {PASS_THROUGH})")
    for finding in findings:
        print(f"FAIL {finding}")
    print("bench_latency: " + ("FAIL" if findings else "PASS"))
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
