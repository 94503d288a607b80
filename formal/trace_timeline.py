#!/usr/bin/env python3
# ============================================================================
# trace_timeline.py  Clock edges and signals of a formal trace
# ============================================================================
"""Print one line for every step of an SBY trace at which a clock rises.

Usage: trace_timeline.py TRACE.vcd [SIGNAL[@CLOCK] ...]

Each line gives the step, the clocks that rise in it, and the named signals
in hexadecimal as the flops sample them, that is in the step before the edge.
A signal named with @CLOCK is shown only on lines where that clock rises.
Signals are matched by their last name in the VCD scope.
"""

import sys

CLOCKS = ["core_clk", "apb_clk"]
DEFAULT_SIGNALS = [
    "core_reset_n", "apb_reset_n", "psel", "penable", "pwrite", "paddr",
    "pready", "pslverr",
]


def read_vcd(path):
    codes = {}
    scope = []
    depths = {}
    steps = {}
    current = {}
    with open(path) as vcd:
        tokens = vcd.read().split()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "$scope":
            scope.append(tokens[index + 2])
            index += 4
        elif token == "$upscope":
            scope.pop()
            index += 2
        elif token == "$var":
            code, name = tokens[index + 3], tokens[index + 4]
            # Top-level names win over names inside bound instances
            if name not in depths or len(scope) < depths[name]:
                depths[name] = len(scope)
                codes.setdefault(code, []).append(name)
            index += 6 if tokens[index + 5] == "$end" else 7
        elif token.startswith("#"):
            record(steps, current)
            index += 1
        elif token.startswith("b"):
            for name in codes.get(tokens[index + 1], []):
                current[name] = token[1:]
            index += 2
        elif token[0] in "01xz" and len(token) > 1:
            for name in codes.get(token[1:], []):
                current[name] = token[0]
            index += 1
        else:
            index += 1
    record(steps, current)
    return [steps[step] for step in sorted(steps)]


def record(steps, current):
    # SBY writes each solver step at one time and its clock event at another
    if "smt_step" in current:
        steps[int(current["smt_step"], 2)] = dict(current)


def show(value):
    if value is None:
        return "-"
    if set(value) <= {"0", "1"}:
        return format(int(value, 2), "x")
    return value


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    steps = read_vcd(sys.argv[1])
    columns = [argument.split("@") for argument in sys.argv[2:] or DEFAULT_SIGNALS]
    signals = [column[0] for column in columns]
    domains = [column[1] if len(column) > 1 else None for column in columns]
    rows = []
    for step in range(1, len(steps)):
        rising = [clock for clock in CLOCKS
                  if steps[step - 1].get(clock) == "0" and steps[step].get(clock) == "1"]
        if not rising:
            continue
        # Flops sample the values of the step before the edge
        sampled = steps[step - 1]
        values = [show(sampled.get(name)) if domain in rising + [None] else "."
                  for name, domain in zip(signals, domains)]
        rows.append([str(step), "+".join(rising)] + values)
    header = ["step", "edges"] + signals
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.rjust(width) for value, width in zip(row, widths)))


if __name__ == "__main__":
    main()
