#!/usr/bin/env python3
"""Bench latency and candidate interval against the specification's constants; exits 1 on a miss."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NUMBER_WORDS = {"three": 3, "four": 4, "five": 5}


class Check:
    def __init__(self):
        self.failed = []

    def __call__(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def number(text):
    return int(text.replace(",", ""))


def find(pattern, text, where):
    match = re.search(pattern, text)
    if not match:
        raise ValueError(f"{where}: no match for {pattern!r}")
    return match


def constants():
    """LANES, INTERVAL and LATENCY from the package, and as the specification and interface state them."""
    package = (ROOT / "rtl/fpe_pkg.sv").read_text()
    lanes = number(find(r"parameter\s+int\s+LANES\s*=\s*(\d+)\s*;", package, "fpe_pkg").group(1))
    numerator = number(find(r"parameter\s+int\s+INTERVAL\s*=\s*(\d+)\s*/\s*LANES\s*;", package, "fpe_pkg").group(1))
    latency = number(find(r"parameter\s+int\s+LATENCY\s*=\s*(\d+)\s*;", package, "fpe_pkg").group(1))

    specification = (ROOT / "doc/specification.rst").read_text()
    sizing = find(r"candidate interval is\s+``(\d+)\s*/\s*LANES``\s+cycles\s+\(([\d,]+)\s+at\s+(\w+)\s+lanes\)",
                  specification, "specification, Sizing")
    stated_lanes = NUMBER_WORDS.get(sizing.group(3))
    if stated_lanes is None:
        raise ValueError(f"specification, Sizing: lane count '{sizing.group(3)}' not understood")
    spec_latency = number(find(r"``LATENCY``\s*=\s*([\d,]+)", specification, "specification, Candidate flow").group(1))
    interface = (ROOT / "doc/interface.rst").read_text()
    interface_latency = number(find(r"``LATENCY``\s*=\s*([\d,]+)", interface, "interface, Pose record").group(1))

    return {
        "lanes": lanes,
        "interval": numerator // lanes,
        "latency": latency,
        "numerator": numerator,
        "spec_numerator": number(sizing.group(1)),
        "spec_interval": number(sizing.group(2)),
        "spec_lanes": stated_lanes,
        "spec_latency": spec_latency,
        "interface_latency": interface_latency,
    }


def read_logs(bench):
    logs = {path.name: path.read_text(errors="replace") for path in sorted(bench.glob("*.log"))
            if path.name != "build.log"}
    if not logs:
        raise ValueError(f"no bench logs in {bench}")
    return logs


def judge(values, logs, check):
    check("specification latency",
          values["spec_latency"] == values["interface_latency"] == values["latency"],
          f"LATENCY {values['spec_latency']} in the specification, {values['interface_latency']} in the interface, "
          f"{values['latency']} in fpe_pkg")
    spec_interval_ok = (values["spec_numerator"] == values["numerator"]
                        and values["spec_numerator"] // values["spec_lanes"] == values["spec_interval"]
                        and values["lanes"] == values["spec_lanes"])
    check("specification interval", spec_interval_ok,
          f"{values['spec_numerator']} / LANES, {values['spec_interval']} at {values['spec_lanes']} lanes in the "
          f"specification; {values['numerator']} / {values['lanes']} = {values['interval']} in fpe_pkg")

    figures = {}
    on_time = 0
    for name, text in logs.items():
        lines = [line for line in text.splitlines() if not line.startswith("- ")]
        passed = bool(lines) and lines[-1].strip() == "BENCH PASS"
        errors = [line for line in lines if line.startswith("ERROR")]
        latency_errors = [line for line in errors if "latency" in line.lower() or "last contour beat" in line]
        records = re.search(r"^(\d+) records checked, (\d+) late", text, re.MULTILINE)
        ok = passed and not errors and records is not None
        detail = f"{'BENCH PASS' if passed else 'no BENCH PASS'}, {len(errors)} errors"
        if latency_errors:
            detail += f", first latency error: {latency_errors[0].strip()}"
        if records:
            checked, late = int(records.group(1)), int(records.group(2))
            on_time += checked - late
            detail += f", {checked} records, {late} late after a stall"
        check(f"log {name}", ok, detail)
        for match in re.finditer(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.MULTILINE):
            figures.setdefault(match.group(1), []).append((name, int(match.group(2))))

    check("records", on_time > 0,
          f"{on_time} records on time across {len(logs)} logs, each held to LATENCY by the bench")

    def figure(key):
        entries = figures.get(key, [])
        return sorted({value for _, value in entries}), len(entries)

    for key, want in (("lanes", values["lanes"]), ("candidate_interval", values["interval"]),
                      ("latency", values["latency"]), ("min_latency", values["latency"]),
                      ("max_latency", values["latency"])):
        seen, count = figure(key)
        check(f"figure {key}", count > 0 and seen == [want],
              f"{', '.join(map(str, seen)) if seen else 'missing'} in {count} logs, specification {want}")


def broken_copies(values, logs):
    """Two copies of the workload log, each with one latency off by one; each must fail alone."""
    workload = next((name for name, text in logs.items() if re.search(r"^FIGURE min_latency ", text, re.MULTILINE)),
                    None)
    if workload is None:
        print("BROKEN FAILED: no log with FIGURE min_latency to change")
        return 1
    text = logs[workload]
    latency = values["latency"]
    early = (f"ERROR cycle 9000: candidate 2: record beat 0 presented {latency - 1} cycles after its last contour "
             f"beat, before LATENCY {latency}\n")
    cases = (
        ("min_latency one cycle short", re.sub(r"^FIGURE min_latency (\d+)",
                                               lambda match: f"FIGURE min_latency {int(match.group(1)) - 1}",
                                               text, count=1, flags=re.MULTILINE), "figure min_latency"),
        ("one record one cycle early", re.sub(r"^(\d+ records checked)", lambda match: early + match.group(1),
                                              text, count=1, flags=re.MULTILINE), f"log {workload}"),
    )
    result = 0
    for description, edited, expected in cases:
        print(f"BROKEN {workload}: {description}")
        check = Check()
        judge(values, {**logs, workload: edited}, check)
        if edited != text and check.failed == [expected]:
            print(f"BROKEN PASSED: {expected} failed alone, as it must")
        else:
            print(f"BROKEN FAILED: misses {check.failed or 'none'}, expected {expected} alone")
            result = 1
        print()
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench", nargs="?", default=str(ROOT / "build/bench"),
                        help="folder of bench logs that scripts/run_bench.sh wrote")
    parser.add_argument("--broken", action="store_true",
                        help="judge copies with one latency off by one, and pass only if each fails")
    args = parser.parse_args()

    try:
        values = constants()
        logs = read_logs(Path(args.bench))
    except (OSError, ValueError) as error:
        print(f"FAIL latency check: cannot run: {error}")
        print("CHECK FAILED: could not run")
        return 1

    if args.broken:
        return broken_copies(values, logs)
    check = Check()
    judge(values, logs, check)
    if check.failed:
        print(f"CHECK FAILED: {len(check.failed)} misses")
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
