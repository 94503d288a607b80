#!/usr/bin/env python3
# =============================================================================
# run_cases.py  Runs the directed cases against the model
# =============================================================================

import argparse
import json
import struct
import sys
from pathlib import Path

sys.dont_write_bytecode = True
import mhc_model as model

CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
DISTANCE_FIELDS = {"tcull", "distances"}


class CaseError(Exception):
    pass


# =============================================================================
# Argument decoding
# =============================================================================

def number(value):
    if isinstance(value, str) and value.lower().startswith("0x"):
        return int(value, 16)
    if isinstance(value, bool) or not isinstance(value, int):
        raise CaseError(f"not an integer: {value!r}")
    return value


def address(value):
    if isinstance(value, str) and value in model.REGISTERS:
        return model.REGISTERS[value]
    return number(value)


def record(arguments):
    if "record" in arguments:
        return number(arguments["record"])
    return model.pack_record(model.fp32_bits(arguments["t"]),
                             number(arguments.get("prim", 0)),
                             number(arguments.get("inst", 0)),
                             number(arguments.get("flags", 0)),
                             number(arguments.get("u", 0)),
                             number(arguments.get("v", 0)))


def entry(value):
    if isinstance(value, dict):
        unknown = set(value) - {"node", "t"}
        if unknown:
            raise CaseError(f"unknown entry field {sorted(unknown)}")
        return model.pack_entry(number(value["node"]), model.fp32_bits(value["t"]))
    return number(value)


# =============================================================================
# Transactions
# =============================================================================

OPERATIONS = {
    "launch": ({"slot", "tmax", "root"}, lambda m, a: m.launch(
        number(a["slot"]), model.fp32_bits(a["tmax"]), number(a["root"]))),
    "hit": ({"slot", "t", "prim", "inst", "flags", "u", "v", "record"}, lambda m, a: m.hit(
        number(a["slot"]), record(a))),
    "push": ({"slot", "entry0", "entry1"}, lambda m, a: m.push(
        number(a["slot"]), entry(a["entry0"]),
        entry(a["entry1"]) if "entry1" in a else None)),
    "pop": ({"slot"}, lambda m, a: m.pop(number(a["slot"]))),
    "drain": ({"beats"}, lambda m, a: m.drain(
        number(a["beats"]) if "beats" in a else None)),
    "apb_read": ({"addr"}, lambda m, a: m.apb_read(address(a["addr"]))),
    "apb_write": ({"addr", "data"}, lambda m, a: m.apb_write(
        address(a["addr"]), number(a["data"]))),
    "core_reset_assert": (set(), lambda m, a: m.core_reset_assert()),
    "core_reset_release": (set(), lambda m, a: m.core_reset_release()),
    "core_reset": (set(), lambda m, a: m.core_reset_assert() | m.core_reset_release()),
    "apb_reset_assert": (set(), lambda m, a: m.apb_reset_assert()),
    "apb_reset_release": (set(), lambda m, a: m.apb_reset_release()),
    "apb_reset": (set(), lambda m, a: m.apb_reset_assert() | m.apb_reset_release()),
    "peek": ({"slot"}, lambda m, a: m.peek(
        number(a["slot"]) if "slot" in a else None)),
}


# =============================================================================
# Result checking
# =============================================================================

def expected_value(key, value):
    if key in DISTANCE_FIELDS:
        return model.fp32_bits(value)
    if isinstance(value, str) and value.lower().startswith("0x"):
        return int(value, 16)
    return value


def mismatch(expected, actual, key):
    """Describes the first difference, or returns None. Only expected fields are compared."""
    if isinstance(expected, dict):
        if not isinstance(actual, dict):
            return f"{key}: expected fields, got {actual!r}"
        for field, value in expected.items():
            if field not in actual:
                return f"{field}: expected {value!r}, result has no such field"
            found = mismatch(value, actual[field], field)
            if found:
                return found
        return None

    if isinstance(expected, list):
        if not isinstance(actual, list) or len(actual) != len(expected):
            return f"{key}: expected {len(expected)} items, got {actual!r}"
        for value, item in zip(expected, actual):
            found = mismatch(value, item, key)
            if found:
                return found
        return None

    want = expected_value(key, expected)
    if want != actual or isinstance(want, bool) != isinstance(actual, bool):
        shown = repr(actual)
        if key in DISTANCE_FIELDS:
            shown = f"{struct.unpack('<f', struct.pack('<I', actual))[0]!r} ({actual:#010x})"
        elif isinstance(actual, int) and not isinstance(actual, bool) and actual > 0xFFFF:
            shown = hex(actual)
        return f"{key}: expected {expected!r}, got {shown}"
    return None


# =============================================================================
# Case runner
# =============================================================================

def run_case(path, stepping="base"):
    """Returns None when every expectation holds, else the reason for failure."""
    try:
        steps = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CaseError(f"cannot read: {error}")
    if not isinstance(steps, list) or not steps:
        raise CaseError("a case is a non-empty list of transactions")
    if not any("expect" in step for step in steps if isinstance(step, dict)):
        raise CaseError("the case checks nothing")

    collector = model.Collector(stepping=stepping)
    known = set(OPERATIONS) | {"power_on"}
    for index, step in enumerate(steps, start=1):
        operation = step.get("op") if isinstance(step, dict) else None
        if not isinstance(operation, str) or operation not in known:
            raise CaseError(f"step {index}: unknown transaction {step!r}")
        arguments = {k: v for k, v in step.items() if k not in ("op", "expect", "note")}

        # Power-on may pick RANKS and the start contents of every SRAM
        if operation == "power_on":
            allowed = {"ranks", "fill"}
        else:
            allowed = OPERATIONS[operation][0]
        unknown = set(arguments) - allowed
        if unknown:
            raise CaseError(f"step {index} ({operation}): unknown field {sorted(unknown)}")

        try:
            if operation == "power_on":
                collector = model.Collector(number(arguments.get("ranks", 8)),
                                            number(arguments.get("fill", "0x" + "f" * 32)),
                                            stepping)
                result = {}
            else:
                result = OPERATIONS[operation][1](collector, arguments)
            found = mismatch(step.get("expect", {}), result, operation)
        except (KeyError, ValueError, TypeError, OverflowError) as error:
            raise CaseError(f"step {index} ({operation}): bad value {error}")
        if found:
            return f"step {index} ({operation}): {found}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Run directed cases against the model.")
    parser.add_argument("paths", nargs="*", type=Path, default=[CASE_FOLDER],
                        help="case files or folders of them")
    parser.add_argument("--stepping", choices=sorted(model.STEPPINGS), default="base",
                        help="silicon stepping that the model follows")
    arguments = parser.parse_args()
    paths = []
    for path in arguments.paths:
        paths.extend(sorted(path.glob("*.json")) if path.is_dir() else [path])

    passed = failed = 0
    for path in paths:
        try:
            reason = run_case(path, arguments.stepping)
        except CaseError as error:
            reason = f"ERROR {error}"
        if reason is None:
            passed += 1
            print(f"PASS  {path.stem}")
        else:
            failed += 1
            print(f"FAIL  {path.stem}  {reason}")

    if not paths:
        print("no case files found")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
