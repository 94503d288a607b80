#!/usr/bin/env python3
# ============================================================================
# four_state.py  Unknown control outputs through reset, in Icarus
# ============================================================================
"""Four-state simulation of the RTL through both resets.

    python3 scripts/four_state.py [--root DIR] [--out DIR]

--root names a tree that holds design.json, the RTL and models/ (default:
the repository). The bench and the kit's cell models are always the
repository's and the kit's own.
"""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
BENCH = REPOSITORY / "tests" / "benches" / "mhc_four_state_tb.sv"
BENCH_TOP = "mhc_four_state_tb"
CONTROLS = 11
TIMEOUT_S = 300


def relative(path):
    try:
        return str(path.relative_to(REPOSITORY))
    except ValueError:
        return str(path)


def finish(passed, failed):
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def fail_early(message):
    print(f"FAIL {message}")
    finish(0, 1)


def kit_cells():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail_early("FLOW_HOME is not set, so the kit's cell models cannot be found")
    models = sorted(pathlib.Path(flow_home, "platforms", "asap7", "verilog", "stdcell").glob("*SEQ_RVT*.v"))
    if not models:
        fail_early(f"no sequential cell model under {flow_home}/platforms/asap7/verilog/stdcell")
    return models[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--root", type=pathlib.Path, default=REPOSITORY)
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "build" / "checks" / "four_state")
    arguments = parser.parse_args()

    # Tools and sources
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail_early(f"{tool} is not installed")
    root = arguments.root.absolute()
    try:
        design = json.loads((root / "design.json").read_text())
    except (OSError, ValueError) as error:
        fail_early(f"cannot read {relative(root / 'design.json')}: {error}")
    sources = [root / name for name in design["files"]]
    models = sorted((root / "models").glob("*.v"))
    if not models:
        fail_early(f"{relative(root / 'models')} holds no SRAM model")
    sources += models
    sources += [kit_cells(), BENCH]
    missing = [relative(path) for path in sources if not path.is_file()]
    if missing:
        fail_early("missing source " + " ".join(missing))
    ranks = os.environ.get("RANKS", "8")

    # Compile
    out = arguments.out.absolute()
    out.mkdir(parents=True, exist_ok=True)
    image = out / "four_state.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", BENCH_TOP, f"-P{BENCH_TOP}.RANKS={ranks}"]
    command += [f"-I{root / path}" for path in design.get("inc", [])]
    command += [f"-I{BENCH.parent}"]
    command += [str(path) for path in sources]
    start = time.monotonic()
    compiled = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    messages = (compiled.stdout + compiled.stderr).splitlines()
    if compiled.returncode != 0 or not image.is_file():
        errors = [line for line in messages if "error" in line] or messages[-3:]
        for line in errors[:10]:
            print(line)
        fail_early(f"iverilog ended with {compiled.returncode}, see {relative(out / 'compile.log')}")

    # Icarus before version 13 leaves the delayed signals of the kit's timing
    # checks undriven, and every kit flop would then read X.
    if any("will not be driven" in line for line in messages):
        fail_early("this iverilog leaves the kit cells' delayed timing-check nets undriven, "
                   f"see {relative(out / 'compile.log')}")

    # Simulate
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail_early(f"vvp ran past {TIMEOUT_S} s")
    (out / "simulation.log").write_text(run.stdout + run.stderr)
    elapsed = time.monotonic() - start
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "DONE" not in lines:
        print("\n".join(lines[-10:]))
        fail_early(f"vvp ended with {run.returncode} before the bench finished, "
                   f"see {relative(out / 'simulation.log')}")

    # Results
    edges = next((line for line in lines if line.startswith("EDGES ")), None)
    if edges:
        numbers = [int(value) for value in re.findall(r"\d+", edges)]
        print(f"core_clk: {numbers[0]} edges, pin released after edge {numbers[1]}; "
              f"apb_pclk: {numbers[2]} edges, pin released after edge {numbers[3]}; judged from edge 4")
    passed = failed = 0
    results = [line.split(None, 3)[1:] for line in lines if line.startswith("OUTPUT ")]
    for name, clock, verdict in results:
        if verdict == "clean":
            passed += 1
            print(f"PASS {name:<14} {clock:<9} known at every judged edge")
        else:
            failed += 1
            print(f"FAIL {name:<14} {clock:<9} {verdict}")
    if len(results) != CONTROLS:
        failed += 1
        print(f"FAIL the bench reported {len(results)} control outputs, expected {CONTROLS}")
    print(f"run time {elapsed:.1f} s")
    finish(passed, failed)


if __name__ == "__main__":
    main()
