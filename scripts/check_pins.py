#!/usr/bin/env python3
"""Pin map check: constraints against the pin table, the clock plan, the top level and the package"""
import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
DEFAULT_IODB = f"/usr/local/share/trellis/database/ECP5/{DEVICE}/iodb.json"
SIDE_BANKS = {2, 3, 6, 7}

# I/O types and the bank supplies they allow, by direction
# LVDS inputs are allowed in a 3.3 V bank only without the on-chip
# termination, so that the pair is terminated on the board.
SINGLE_ENDED_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8}

HOST_LINKS = 4

# input clock ports and the clocks of the clock plan that they carry
CLOCK_PORTS = [
    (re.compile(r"osc_25m"), r"osc_25m"),
    (re.compile(r"link_rx_clk\[(\d+)\]"), r"eclk_rx[\1]"),
]

# pins that must sit on a particular function of the package
PIN_FUNCTIONS = [
    (re.compile(r"link_rx_clk\[\d+\]"), re.compile(r"PCLKT[2367]_[01]$"), "a side-bank PCLKT pin"),
    (re.compile(r"osc_25m"), re.compile(r"PCLKT[01]_[01]$"), "a top-bank PCLKT pin"),
]


class Check:
    def __init__(self):
        self.failures = 0

    def fail(self, message):
        self.failures += 1
        print(f"check_pins: FAIL: {message}")

    def step(self, name, before):
        count = self.failures - before
        print(f"check_pins: {name}: {'ok' if count == 0 else f'{count} failure(s)'}")


def read_clock_plan(path):
    """Planned frequency in MHz of every clock in the Clocks table of the pin plan"""
    text = Path(path).read_text()
    section = re.search(r"\nClocks\n-+\n(.*?)(?=\n[^\n]+\n[-=~]{3,}\n|\Z)", text, re.S)
    if not section:
        raise ValueError(f"{path}: no Clocks section")
    table = re.search(r"\.\. list-table::\n(?:   :.*\n)*\n((?:(?:   .*)?\n)+)", section.group(1) + "\n")
    if not table:
        raise ValueError(f"{path}: the Clocks section has no table")

    # gather the cells of each row, continuation lines joined
    rows = []
    for line in table.group(1).splitlines():
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip():
            raise ValueError(f"{path}: unparsed line in the Clocks table: {line.strip()}")
    if not rows or rows[0][:2] != ["Clock", "Frequency"]:
        raise ValueError(f"{path}: the Clocks table does not begin with the columns Clock and Frequency")

    # expand "eclk_tx, left and right" and "clk_rx n" into one clock each
    plan = {}
    for row in rows[1:]:
        frequency = re.fullmatch(r"([0-9]+(?:\.[0-9]+)?) MHz(?:, [+-][0-9]+ degrees)?", row[1] if len(row) > 1 else "")
        if not frequency:
            raise ValueError(f"{path}: unparsed frequency in the Clocks table: {' | '.join(row[:2])}")
        sided = re.fullmatch(r"([a-z][a-z0-9_]*), left and right", row[0])
        per_link = re.fullmatch(r"([a-z][a-z0-9_]*) n", row[0])
        if sided:
            names = [f"{sided.group(1)}_{side}" for side in ("left", "right")]
        elif per_link:
            names = [f"{per_link.group(1)}[{link}]" for link in range(HOST_LINKS)]
        else:
            names = [name.strip() for name in row[0].split(",")]
            if not all(re.fullmatch(r"[a-z][a-z0-9_]*", name) for name in names):
                raise ValueError(f"{path}: unparsed clock name in the Clocks table: {row[0]}")
        for name in names:
            if name in plan:
                raise ValueError(f"{path}: clock {name} is listed twice in the Clocks table")
            plan[name] = float(frequency.group(1))
    return plan


def read_lpf(path, check):
    """Return LOCATE sites, IOBUF attributes, bank supplies and clock frequencies of an LPF file"""
    sites, buffers, banks, frequencies = {}, {}, {}, {}
    text = path.read_text()
    statements = re.sub(r"#[^\n]*", "", text)
    for number, raw in enumerate(statements.split(";"), 1):
        statement = " ".join(raw.split())
        if not statement:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+[0-9]+)"', statement)
        if match:
            if match.group(1) in sites:
                check.fail(f"{match.group(1)} is located twice")
            sites[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Z0-9_.]+)+)', statement)
        if match:
            attributes = dict(item.split("=") for item in match.group(2).split())
            if match.group(1) in buffers:
                check.fail(f"{match.group(1)} has two IOBUF statements")
            buffers[match.group(1)] = attributes
            continue
        match = re.fullmatch(r"BANK (\d+) VCCIO ([0-9.]+) V", statement)
        if match:
            banks[int(match.group(1))] = float(match.group(2))
            continue
        match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9]+(?:\.[0-9]+)?) MHZ', statement)
        if match:
            key = f"{match.group(1)} {match.group(2)}"
            if key in frequencies:
                check.fail(f"{match.group(2)} has two FREQUENCY statements")
            frequencies[key] = float(match.group(3))
            continue
        check.fail(f"{path}: statement {number} is not understood: {statement}")
    return sites, buffers, banks, frequencies


def read_table(path, check):
    rows = {}
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        expected = ["port", "ball", "bank", "io_type", "direction", "partner_ball"]
        if reader.fieldnames != expected:
            check.fail(f"{path}: columns are {reader.fieldnames}, expected {expected}")
            return rows
        for row in reader:
            if row["port"] in rows:
                check.fail(f"{path}: {row['port']} listed twice")
            rows[row["port"]] = row
    return rows


def read_top_ports(top, check):
    """Port bits of the top level, by synthesis front end, as name -> direction"""
    if shutil.which("yosys") is None:
        check.fail("yosys is not installed, the top-level ports cannot be read")
        return None
    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "top.json"
        result = subprocess.run(["yosys", "-q", "-p", f"read_verilog -lib -DSYNTHESIS {top}; write_json {out}"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not out.exists():
            check.fail(f"yosys could not read {top}: {result.stderr.strip()}")
            return None
        netlist = json.loads(out.read_text())
    modules = netlist["modules"]
    if len(modules) != 1:
        check.fail(f"{top} holds {len(modules)} modules, expected the top level alone")
        return None
    module = next(iter(modules.values()))
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        direction = {"input": "input", "output": "output", "inout": "bidir"}[port["direction"]]
        if width == 1 and "offset" not in port:
            ports[name] = direction
            continue
        offset = port.get("offset", 0)
        for index in range(width):
            bit = offset + (width - 1 - index if port.get("upto") else index)
            ports[f"{name}[{bit}]"] = direction
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default="constraints/mudgee.lpf", type=Path)
    parser.add_argument("--table", default="constraints/pin_table.csv", type=Path)
    parser.add_argument("--top", default="rtl/top/mudgee_top.v", type=Path)
    parser.add_argument("--iodb", default=os.environ.get("TRELLIS_IODB", DEFAULT_IODB), type=Path)
    parser.add_argument("--plan", default="doc/pin_plan.rst", type=Path)
    args = parser.parse_args()
    check = Check()

    for path in (args.lpf, args.table, args.top, args.iodb, args.plan):
        if not path.exists():
            check.fail(f"{path} does not exist")
    if check.failures:
        return 1

    # package pins
    iodb = json.loads(args.iodb.read_text())
    if PACKAGE not in iodb["packages"]:
        check.fail(f"{args.iodb} has no package {PACKAGE}")
        return 1
    package = iodb["packages"][PACKAGE]
    pio = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    ball_site = {ball: (site["row"], site["col"], site["pio"]) for ball, site in package.items()}
    site_ball = {site: ball for ball, site in ball_site.items()}
    print(f"check_pins: {len(package)} user pins in {DEVICE} {PACKAGE}")

    before = check.failures
    sites, buffers, banks, frequencies = read_lpf(args.lpf, check)
    table = read_table(args.table, check)
    print(f"check_pins: {len(sites)} located ports in {args.lpf}, {len(table)} rows in {args.table}")
    check.step("constraint and table syntax", before)

    # constraints against the table
    before = check.failures
    for port in sorted(set(sites) | set(table) | set(buffers)):
        row = table.get(port)
        if row is None:
            check.fail(f"{port} is constrained but not in the pin table")
            continue
        if port not in sites:
            check.fail(f"{port} is in the pin table but has no LOCATE")
        elif sites[port] != row["ball"]:
            check.fail(f"{port} is at {sites[port]} in the constraints and at {row['ball']} in the pin table")
        io_type = buffers.get(port, {}).get("IO_TYPE")
        if io_type is None:
            check.fail(f"{port} has no IO_TYPE in the constraints")
        elif io_type != row["io_type"]:
            check.fail(f"{port} is {io_type} in the constraints and {row['io_type']} in the pin table")
    check.step("constraints match the pin table", before)

    # every port bit of the top level has a pin of the right direction
    before = check.failures
    ports = read_top_ports(args.top, check)
    if ports is not None:
        print(f"check_pins: {len(ports)} port bits in {args.top}")
        for port, direction in sorted(ports.items()):
            if port not in table:
                check.fail(f"top-level port {port} has no pin")
            elif table[port]["direction"] != direction:
                check.fail(f"{port} is {direction} in {args.top} and {table[port]['direction']} in the pin table")
        for port in sorted(set(table) - set(ports)):
            check.fail(f"{port} has a pin but is not a port of {args.top}")
    check.step("top-level ports", before)

    # balls are user pins of the package, used once, in the bank the table says
    before = check.failures
    used = {}
    for port, row in table.items():
        balls = [row["ball"]] + ([row["partner_ball"]] if row["partner_ball"] else [])
        for ball in balls:
            if ball not in ball_site:
                check.fail(f"{port}: {ball} is not a user pin of {PACKAGE}")
                continue
            if ball in used:
                check.fail(f"{ball} is used by {used[ball]} and {port}")
            used[ball] = port
        if row["ball"] in ball_site:
            bank = pio[ball_site[row["ball"]]]["bank"]
            if str(bank) != row["bank"]:
                check.fail(f"{port}: {row['ball']} is in bank {bank}, the pin table says {row['bank']}")
    check.step("balls are user pins used once", before)

    # bank supplies against the I/O types
    before = check.failures
    for port, row in table.items():
        if row["ball"] not in ball_site:
            continue
        bank = pio[ball_site[row["ball"]]]["bank"]
        if bank not in banks:
            check.fail(f"{port}: bank {bank} has no BANK VCCIO statement")
            continue
        vccio = banks[bank]
        io_type = row["io_type"]
        if io_type in SINGLE_ENDED_VCCIO:
            if SINGLE_ENDED_VCCIO[io_type] != vccio:
                check.fail(f"{port}: {io_type} in bank {bank} at {vccio} V")
        elif io_type == "LVDS":
            if bank not in SIDE_BANKS:
                check.fail(f"{port}: LVDS in bank {bank}, which is not a side bank")
            terminated = buffers.get(port, {}).get("DIFFRESISTOR", "OFF") != "OFF"
            if row["direction"] == "output" and vccio != 2.5:
                check.fail(f"{port}: LVDS output in bank {bank} at {vccio} V")
            elif row["direction"] == "input" and vccio != 2.5 and (vccio != 3.3 or terminated):
                check.fail(f"{port}: LVDS input in bank {bank} at {vccio} V"
                           + (" with on-chip termination" if terminated else ""))
            elif row["direction"] == "bidir":
                check.fail(f"{port}: LVDS is not allowed on a bidirectional pin")
        else:
            check.fail(f"{port}: I/O type {io_type} has no supply rule")
    check.step("bank supplies fit the I/O types", before)

    # differential pins are true pairs, outputs on A/B
    before = check.failures
    for port, row in table.items():
        if row["io_type"] != "LVDS":
            if row["partner_ball"]:
                check.fail(f"{port}: single-ended pin with a partner ball")
            continue
        if row["ball"] not in ball_site:
            continue
        line, column, letter = ball_site[row["ball"]]
        if letter not in ("A", "C"):
            check.fail(f"{port}: P ball {row['ball']} is PIO{letter}, not A or C")
            continue
        if row["direction"] == "output" and letter != "A":
            check.fail(f"{port}: LVDS output on PIO{letter}, the true LVDS driver is on the A/B pair")
        partner = site_ball.get((line, column, chr(ord(letter) + 1)))
        if partner != row["partner_ball"]:
            check.fail(f"{port}: partner of {row['ball']} is {partner}, the pin table says {row['partner_ball']}")
    check.step("differential pins are true pairs", before)

    # pins tied to a package function
    before = check.failures
    for port, row in table.items():
        for port_pattern, function_pattern, wanted in PIN_FUNCTIONS:
            if port_pattern.fullmatch(port) and row["ball"] in ball_site:
                function = pio[ball_site[row["ball"]]].get("function", "")
                if not function_pattern.match(function):
                    check.fail(f"{port}: {row['ball']} ({function or 'no function'}) is not {wanted}")
    check.step("clock pins", before)

    # input clock frequencies against the clock plan
    before = check.failures
    try:
        plan = read_clock_plan(args.plan)
    except ValueError as error:
        check.fail(str(error))
        plan = None
    if plan is not None:
        print(f"check_pins: {len(plan)} clocks in the Clocks table of {args.plan}, "
              f"{len(frequencies)} FREQUENCY statements in {args.lpf}")
        wanted = {}
        for port in table:
            for port_pattern, clock in CLOCK_PORTS:
                if port_pattern.fullmatch(port):
                    wanted[port] = port_pattern.sub(clock, port)
        for key, value in sorted(frequencies.items()):
            kind, port = key.split(" ", 1)
            if kind != "PORT" or port not in wanted:
                check.fail(f"FREQUENCY {kind} {port} {value:g} MHz is not on an input clock of the clock plan")
            elif wanted[port] not in plan:
                check.fail(f"{port} carries {wanted[port]}, which the Clocks table of {args.plan} does not list")
            elif abs(value - plan[wanted[port]]) > 0.005:
                check.fail(f"{port} is constrained at {value:g} MHz, the clock plan gives {plan[wanted[port]]:g} MHz "
                           f"for {wanted[port]}")
        for port, clock in sorted(wanted.items()):
            if f"PORT {port}" not in frequencies:
                planned = f"{plan[clock]:g} MHz" if clock in plan else "no frequency"
                check.fail(f"{port} has no FREQUENCY statement, the clock plan gives {planned} for {clock}")
    check.step("clock frequencies match the clock plan", before)

    if check.failures:
        print(f"check_pins: {check.failures} failure(s)")
        return 1
    print(f"check_pins: {len(table)} ports on {len(used)} balls, every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
