#!/usr/bin/env python3
"""Planted faults: draw them into the committed table, or run the checks on each"""
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check"]

# fixed list of operators, each a pattern on one line and its replacement
RTL_OPERATORS = [
    ("equal_to_not_equal", r"==", "!="),
    ("not_equal_to_equal", r"!=", "=="),
    ("and_to_or", r"&&", "||"),
    ("or_to_and", r"\|\|", "&&"),
    ("plus_to_minus", r"(?<=[\w\)\]]) \+ (?=[\w\(])", " - "),
    ("less_to_less_equal", r"(?<=[\w\)\]]) < (?=[\w\(])", " <= "),
    ("one_to_zero", r"1'b1", "1'b0"),
    ("zero_to_one", r"1'b0", "1'b1"),
    ("invert_if", r"if \((.*)\)(\s*(begin)?\s*(//.*)?)$", r"if (!(\1))\2"),
]
CONSTRAINT_OPERATORS = [
    ("move_pin", r'SITE "([A-Z]+)(\d+)"', None),
    ("lvds_to_lvcmos", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("lvcmos33_to_lvcmos25", r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVCMOS25"),
    ("halve_frequency", r"FREQUENCY (PORT|NET) (\S+) ([\d.]+) MHZ", None),
]

RTL_CHECK = "make rtl-checks"
CONSTRAINT_CHECK = "make constraint-checks"


def read_table(path):
    if not path.exists():
        return []
    with path.open() as handle:
        return [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]


def write_table(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as handle:
        handle.write("# Planted faults, drawn by scripts/faults.py draw; rows are only ever added\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def mutate_constraint(operator, line, rng):
    if operator == "move_pin":
        match = re.search(r'SITE "([A-Z]+)(\d+)"', line)
        number = int(match.group(2))
        moved = number + 1 if number < 30 else number - 1
        return line.replace(match.group(0), f'SITE "{match.group(1)}{moved}"')
    if operator == "halve_frequency":
        match = re.search(r"FREQUENCY (PORT|NET) (\S+) ([\d.]+) MHZ", line)
        return line.replace(match.group(3), f"{float(match.group(3)) / 2:g}")
    return None


def candidates(path, operators):
    lines = path.read_text().splitlines()
    found = []
    for number, text in enumerate(lines, start=1):
        stripped = text.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        for name, pattern, replacement in operators:
            if re.search(pattern, text):
                found.append((number, name, pattern, replacement, text))
    return found


def draw(args):
    table = Path(args.table)
    rows = read_table(table)
    rng = random.Random(args.seed)
    next_id = max([int(row["id"]) for row in rows], default=0) + 1

    # draw design lines, then one constraint line
    rtl_files = sorted(Path("rtl").glob("*/*.v"))
    rtl_files = [path for path in rtl_files if "top/skeleton" not in str(path)]
    plans = [(rtl_files, RTL_OPERATORS, RTL_CHECK)] * args.rtl
    plans += [([Path("constraints/mudgee.lpf")], CONSTRAINT_OPERATORS, CONSTRAINT_CHECK)] * args.constraints
    for files, operators, check in plans:
        path = rng.choice(files)
        options = candidates(path, operators)
        while not options:
            path = rng.choice(files)
            options = candidates(path, operators)
        number, name, pattern, replacement, text = rng.choice(options)
        if replacement is None:
            mutated = mutate_constraint(name, text, rng)
        else:
            mutated = re.sub(pattern, replacement, text, count=1)
        rows.append({"id": str(next_id), "file": str(path), "line": str(number), "operator": name,
                     "original": text.strip(), "mutated": mutated.strip(), "check": check})
        print(f"faults: drew {next_id}: {path}:{number} {name}")
        next_id += 1
    write_table(table, rows)


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.split(b"\0")
    for name in files:
        if not name:
            continue
        source = Path(name.decode())
        if not source.exists():
            continue
        target = destination / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)


def run(args):
    rows = read_table(Path(args.table))
    if not rows:
        print("faults: FAIL: the fault table is empty or missing")
        sys.exit(1)
    build = Path(args.build).resolve()
    missed = []
    ran = 0
    for row in rows:
        if args.only and row["id"] not in args.only.split(","):
            continue
        ran += 1
        copy = build / f"fault{row['id']}"
        copy_tree(copy)
        path = copy / row["file"]
        lines = path.read_text().splitlines(keepends=True)
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index].strip() != row["original"]:
            print(f"faults: FAIL: fault {row['id']}: line {row['file']}:{row['line']} is gone; redraw")
            missed.append(row["id"])
            continue
        indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + row["mutated"] + "\n"
        path.write_text("".join(lines))

        # run the check in the mutated copy with its own build folder
        print(f"faults: fault {row['id']} ({row['operator']} at {row['file']}:{row['line']}): running '{row['check']}'")
        (copy / "build").mkdir(exist_ok=True)
        result = subprocess.run(row["check"], shell=True, cwd=copy, capture_output=True, text=True)
        (build / f"fault{row['id']}.log").write_text(result.stdout + result.stderr)
        if result.returncode == 0:
            print(f"faults: fault {row['id']} NOT caught")
            missed.append(row["id"])
        else:
            print(f"faults: fault {row['id']} caught (exit {result.returncode})")
    caught = ran - len(missed)
    print(f"faults: {caught} caught, {len(missed)} missed")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--table", required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=2)
    draw_parser.add_argument("--constraints", type=int, default=1)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--table", required=True)
    run_parser.add_argument("--build", required=True)
    run_parser.add_argument("--only", default="")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
