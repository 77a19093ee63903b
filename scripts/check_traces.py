#!/usr/bin/env python3
"""Murphi trace replay check"""

import argparse
import csv
import os
import re
import sys

KINDS = ("pipeline", "link")
RUNS = ("unit", "ci", "cases")
COLUMNS = ["trace", "kind", "run", "test", "situation", "evidence"]


class CheckError(Exception):
    pass


# Read the list of traces and their runs
def read_list(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such list")
    entries = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != COLUMNS:
        raise CheckError(f"{path}:1: header must be {','.join(COLUMNS)}")
    for number, row in enumerate(rows[1:], start=2):
        if not row or (len(row) == 1 and not row[0].strip()):
            continue
        if len(row) != len(COLUMNS):
            raise CheckError(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
        entry = dict(zip(COLUMNS, (field.strip() for field in row)))
        entry["line"] = number
        if not re.fullmatch(r"murphi_\w+\.txt", entry["trace"]):
            raise CheckError(f"{path}:{number}: '{entry['trace']}' is not a trace file name")
        if entry["kind"] not in KINDS:
            raise CheckError(f"{path}:{number}: kind '{entry['kind']}' is not one of {', '.join(KINDS)}")
        if entry["run"] not in RUNS:
            raise CheckError(f"{path}:{number}: run '{entry['run']}' is not one of {', '.join(RUNS)}")
        if (entry["kind"] == "pipeline") != (entry["run"] == "unit"):
            raise CheckError(f"{path}:{number}: pipeline traces replay in unit tests, link traces in cases")
        if not re.fullmatch(r"\w+", entry["test"]) or not entry["situation"]:
            raise CheckError(f"{path}:{number}: test name or situation missing")
        patterns = [p.strip() for p in entry["evidence"].split(";") if p.strip()]
        if not patterns:
            raise CheckError(f"{path}:{number}: no evidence pattern")
        try:
            entry["patterns"] = [re.compile(p) for p in patterns]
        except re.error as error:
            raise CheckError(f"{path}:{number}: bad evidence pattern: {error}")
        if entry["trace"] in entries:
            raise CheckError(f"{path}:{number}: {entry['trace']} listed twice")
        entries[entry["trace"]] = entry
    return entries


# Read unit results, one verdict line a test, with logs in <folder>/<test>/run.log
def read_unit_results(path):
    results = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            match = re.fullmatch(r"(PASS|FAIL) (\w+):? ?(.*)", line)
            if not match:
                raise CheckError(f"{path}:{number}: line not parsed: {line}")
            name = match.group(2)
            log = os.path.join(os.path.dirname(path), name, "run.log")
            results[name] = (match.group(1) == "PASS", log)
    return results


# Read case results, one line a case: name, pass or fail, log file
def read_case_results(path):
    results = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("pass", "fail"):
                raise CheckError(f"{path}:{number}: line not parsed: {line.rstrip()}")
            results[fields[0]] = (fields[1] == "pass", fields[2])
    return results


def main():
    parser = argparse.ArgumentParser(description="Check that every Murphi trace is replayed by a passing run")
    parser.add_argument("--list", default="tests/cases/murphi_traces.csv")
    parser.add_argument("--traces", default="tests/cases", help="folder of the murphi_*.txt traces")
    parser.add_argument("--unit", help="result list of tests/unit/run.sh")
    parser.add_argument("--cases", help="result list of tb/run_cases.sh")
    parser.add_argument("--scope", choices=("ci", "cases"), required=True,
                        help="ci: unit replays and the cases of the CI run; cases: every case")
    args = parser.parse_args()

    try:
        entries = read_list(args.list)
        unit = read_unit_results(args.unit) if args.unit else None
        cases = read_case_results(args.cases) if args.cases else None
    except (CheckError, OSError) as error:
        print(f"ERROR: {error}")
        print("traces: 0 passed, 1 failed")
        return 1

    failures = []
    passed = 0

    # Match trace files and entries
    traces = sorted(f for f in os.listdir(args.traces) if re.fullmatch(r"murphi_\w+\.txt", f))
    for trace in traces:
        if trace not in entries:
            failures.append(f"{trace}: no entry in {args.list}")
    for trace in entries:
        if trace not in traces:
            failures.append(f"{trace}: listed in {args.list} but not in {args.traces}")

    # Judge each entry whose run belongs to the scope
    checked_runs = {"ci": ("unit", "ci"), "cases": ("ci", "cases")}[args.scope]
    for trace, entry in sorted(entries.items()):
        if trace not in traces:
            continue
        if entry["run"] not in checked_runs:
            where = "make unit-tests" if entry["run"] == "unit" else "make cases"
            print(f"traces: {trace}: {entry['test']} runs in {where}, not checked here")
            continue
        results = unit if entry["run"] == "unit" else cases
        if results is None:
            failures.append(f"{trace}: no {'unit' if entry['run'] == 'unit' else 'case'} result list given")
            continue
        if entry["test"] not in results:
            failures.append(f"{trace}: {entry['test']} did not run")
            continue
        ok, log = results[entry["test"]]
        if not ok:
            failures.append(f"{trace}: {entry['test']} failed (see {log})")
            continue
        try:
            with open(log, errors="replace") as handle:
                text = handle.read().splitlines()
        except OSError:
            failures.append(f"{trace}: log {log} of {entry['test']} missing")
            continue
        missing = [p.pattern for p in entry["patterns"] if not any(p.search(line) for line in text)]
        if missing:
            failures.append(f"{trace}: {entry['test']} passed but its log shows no '{missing[0]}'")
            continue
        passed += 1
        print(f"traces: {trace}: {entry['test']} passed and reached its situation")

    for failure in failures:
        print(f"ERROR: traces: {failure}")
    print(f"traces: {passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
