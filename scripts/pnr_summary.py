#!/usr/bin/env python3
"""Clock and utilization summary of a nextpnr-ecp5 run"""
import argparse
import json
import re
import sys
from pathlib import Path

from check_pins import read_clock_plan

MAX_FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
DERIVED = re.compile(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)$")
NO_PATHS = re.compile(r"Clock '([^']+)' has no interior paths")
PROMOTED = re.compile(r"promoting clock net (\S+) to global network")

# nets that carry a clock of the plan under another name
NET_ALIASES = [
    (re.compile(r"(?:.*\.)?transmit_(left|right)\.eclk_data"), r"eclk_tx_\1"),
    (re.compile(r"(?:.*\.)?transmit_(left|right)\.eclk_clock"), r"eclk_tx90_\1"),
    (re.compile(r"(?:.*\.)?receiver\[(\d+)\]\.phy\.eclk"), r"eclk_rx[\1]"),
]


def fail(message):
    print(f"pnr_summary: FAIL: {message}")
    sys.exit(1)


def plan_name(net):
    # drop the global buffer, input buffer and bank edge clock decorations
    name = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    name = re.sub(r"\$eclk\d+_\d+$", "", name)
    for pattern, alias in NET_ALIASES:
        if pattern.fullmatch(name):
            return pattern.sub(alias, name)
    return name.split(".")[-1]


def tolerance(planned, printed_step):
    # Allow half a step of the plan's figure (two decimals) and of nextpnr's
    # printed figure, and one picosecond of period, because nextpnr keeps
    # its periods in whole picoseconds (150 MHz is held as 6,666 ps).
    return 0.005 + printed_step / 2 + planned * planned * 1e-6


def compare_with_plan(log, plan):
    """Rows of the clock table and the differences from the clock plan"""
    errors = []

    # post-route figures only, because the log also holds the estimates made after placement
    routed = log.rfind("Routing complete")
    if routed < 0:
        return [], ["routing did not finish, the log has no post-route timing report"]
    post_route = log[routed:]

    # every line that names a clock figure must parse
    for line in log.splitlines():
        if "Max frequency for clock" in line and not MAX_FREQUENCY.search(line):
            errors.append(f"unparsed line: {line.strip()}")
        if "Derived frequency constraint" in line and not DERIVED.search(line):
            errors.append(f"unparsed line: {line.strip()}")

    # constraint of each clock, post-route, and the derived ones of the packer
    figures = {}
    for match in MAX_FREQUENCY.finditer(post_route):
        name = plan_name(match.group(1))
        if name in figures and "achieved" in figures[name]:
            errors.append(f"clock {name} is reported twice after routing")
        entry = figures.setdefault(name, {"constraints": []})
        entry["achieved"] = float(match.group(2))
        entry["verdict"] = match.group(3)
        entry["constraints"].append((match.group(1), float(match.group(4)), 0.01))
    for line in log.splitlines():
        match = DERIVED.search(line)
        if match:
            entry = figures.setdefault(plan_name(match.group(2)), {"constraints": []})
            entry["constraints"].append((match.group(2), float(match.group(1)), 0.1))
    for match in NO_PATHS.finditer(post_route):
        figures.setdefault(plan_name(match.group(1)), {"constraints": []})["no_paths"] = True
    if not any("achieved" in entry for entry in figures.values()):
        errors.append("no clock report after routing")

    # a clock on a global network has a post-route line, a figure or no paths
    for match in PROMOTED.finditer(log):
        name = plan_name(match.group(1))
        entry = figures.setdefault(name, {"constraints": []})
        if "achieved" not in entry and not entry.get("no_paths"):
            errors.append(f"global clock {match.group(1)} has no line in the post-route timing report")

    # each clock of the plan in the report at its planned frequency, and no other
    rows = []
    for name in list(plan) + sorted(set(figures) - set(plan)):
        entry = figures.get(name, {"constraints": []})
        planned = plan.get(name)
        routed_values = [f"{value:.2f}" for _, value, step in entry["constraints"] if step < 0.1]
        derived_values = [f"{value:.1f}" for _, value, step in entry["constraints"] if step >= 0.1]
        shown = routed_values or derived_values
        achieved = f"{entry['achieved']:.2f}" if "achieved" in entry else ("no paths" if entry.get("no_paths") else "-")
        result = entry.get("verdict", "PASS")
        if planned is None:
            errors.append(f"clock {name} of the report is not in the clock plan")
            result = "UNPLANNED"
        elif not entry["constraints"]:
            errors.append(f"clock {name} of the clock plan ({planned:.2f} MHz) is missing from the report")
            result = "MISSING"
        for net, value, step in entry["constraints"]:
            if planned is not None and abs(value - planned) > tolerance(planned, step):
                errors.append(f"{net} is constrained at {value:g} MHz, the clock plan gives {planned:.2f} MHz for {name}")
                result = "DIFFERS"
        rows.append((name, "-" if planned is None else f"{planned:.2f}", "/".join(sorted(set(shown))) or "-", achieved, result))
    return rows, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="place and route output folder")
    parser.add_argument("--plan", default="doc/pin_plan.rst", type=Path)
    parser.add_argument("--plan-only", action="store_true", help="compare the clock constraints with the plan only")
    arguments = parser.parse_args()
    log_path = arguments.run / "nextpnr.log"
    report_path = arguments.run / "report.json"
    if not log_path.exists():
        fail(f"no log at {log_path}")
    log = log_path.read_text(errors="replace")
    try:
        plan = read_clock_plan(arguments.plan)
    except (OSError, ValueError) as error:
        fail(f"clock plan not read: {error}")

    # clock constraints against the clock plan
    rows, errors = compare_with_plan(log, plan)
    if arguments.plan_only:
        for error in errors:
            print(f"pnr_summary: FAIL: {error}")
        if errors:
            fail(f"{len(errors)} differences from the clock plan of {arguments.plan}")
        print(f"pnr_summary: PASS: {len(plan)} clocks constrained as in the clock plan of {arguments.plan}")
        return

    print(f"{'clock':18s} {'plan MHz':>9s} {'constraint MHz':>15s} {'achieved MHz':>12s}  result")
    for name, planned, constraint, achieved, result in rows:
        print(f"{name:18s} {planned:>9s} {constraint:>15s} {achieved:>12s}  {result}")
    holds = re.findall(r"Hold/min time violation for path", log)
    hold_count = re.search(r"(\d+) Hold/min time violations", log)
    hold_violations = int(hold_count.group(1)) if hold_count else len(holds)
    print(f"hold violations: {hold_violations}")
    if hold_violations:
        errors.append(f"{hold_violations} hold violations")

    # report cross-domain maximum delays of the routed design only
    routed = log.rfind("Routing complete")
    for match in re.finditer(r"Max delay (.+) -> (.+): ([\d.]+) ns", log[routed:] if routed >= 0 else ""):
        print(f"cross-domain max delay {match.group(1)} -> {match.group(2)}: {match.group(3)} ns")

    # utilization
    if report_path.exists():
        report = json.loads(report_path.read_text())
        for cell, use in sorted(report.get("utilization", {}).items()):
            if use["used"]:
                print(f"{cell:20s} {use['used']:7d} of {use['available']:7d}")
    else:
        print(f"utilization: no {report_path}")

    missed = [name for name, _, _, _, result in rows if result == "FAIL"]
    for error in errors:
        print(f"pnr_summary: FAIL: {error}")
    if missed:
        print(f"pnr_summary: FAIL: clocks below their constraints: {', '.join(missed)}")
    if errors or missed:
        sys.exit(1)
    print(f"pnr_summary: PASS: {len(plan)} clocks constrained as in the clock plan, every timed clock met")


if __name__ == "__main__":
    main()
