#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB)")


class InputError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path


# INSTANCE TABLE
def read_instances(run):
    finished = False
    for line in need(run / "power" / "power.log").read_text().splitlines():
        finished = finished or line.strip() == "SCRIPT FINISHED"
    if not finished:
        raise InputError(f"{run / 'power' / 'power.log'}: the power run did not finish")

    path = need(run / "power" / "instances.tsv")
    rows = []
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for row in reader:
            if len(row) != len(header):
                raise InputError(f"{path}:{reader.line_num}: {len(row)} fields, {len(header)} expected")
            try:
                values = [1000 * float(row[i]) for i in index[2:]]
            except ValueError:
                raise InputError(f"{path}:{reader.line_num}: not a number in {row}")
            rows.append((row[index[0]], row[index[1]], *values))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# SIGN-OFF GROUPS
def read_groups(run):
    path = need(run / "power" / "clocks.log")
    groups = {"clock": set(), "sequential": set()}
    finished = False
    for number, line in enumerate(open(path), 1):
        if line.startswith("GROUP "):
            fields = line.rstrip("\n").split(" ", 2)
            if len(fields) != 3 or fields[1] not in groups:
                raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
            groups[fields[1]].add(fields[2])
        finished = finished or line.strip() == "SCRIPT FINISHED"
    if not finished:
        raise InputError(f"{path}: the clock run did not finish")
    for name, members in groups.items():
        if not members:
            raise InputError(f"{path}: no {name} group")
    return groups


def read_report(run):
    path = need(run / "report.json")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        return report["top"], figures["power_mw"], figures["macro_power_mw"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise InputError(f"{path}: cannot read the power figures ({error})")


# ACTIVITY
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(run, wanted):
    path = need(run / "activity" / "activity.tcl")
    found = {}
    for number, line in enumerate(open(path), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line.rstrip("\n"))
        if not match:
            raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        if name in wanted:
            try:
                found[name] = float(match.group(2))
            except ValueError:
                raise InputError(f"{path}:{number}: not a number in {line.strip()!r}")
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise InputError(f"{path}: no activity for {', '.join(missing[:4])}")
    return found


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}: cannot read at offset {position}")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"')


def parse_liberty(path):
    stream = list(tokens(need(path).read_text(), path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise InputError(f"{path}: ends inside a group")
        token = stream[position]
        if expected is not None and token != expected:
            raise InputError(f"{path}: {expected!r} expected, {token!r} found")
        position += 1
        return token

    def body(group):
        while position < len(stream) and (group.kind == "" or stream[position] != "}"):
            name = take()
            if stream[position] == ":":
                take(":")
                group.attributes[name] = take()
                if position < len(stream) and stream[position] == ";":
                    take(";")
                continue
            take("(")
            arguments = []
            while stream[position] != ")":
                token = take()
                if token != ",":
                    arguments.append(token)
            take(")")
            if position < len(stream) and stream[position] == "{":
                take("{")
                child = Group(name, arguments)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                group.attributes[name] = arguments
                if position < len(stream) and stream[position] == ";":
                    take(";")

    root = Group("", [])
    try:
        body(root)
    except IndexError:
        raise InputError(f"{path}: ends inside a group")
    if position < len(stream):
        raise InputError(f"{path}: unmatched '}}'")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: one library group expected")
    return libraries[0]


UNIT = re.compile(r"^([\d.]+)\s*([a-zA-Z]+)$")
VOLT = {"v": 1.0, "mv": 1e-3}
FARAD = {"pf": 1e-12, "ff": 1e-15}


def energy_scale_pj(library, path):
    # Internal energy is in units of the load unit times the voltage unit squared.
    try:
        number, unit = UNIT.match(library.attributes["voltage_unit"]).groups()
        volt = float(number) * VOLT[unit.lower()]
        load, unit = library.attributes["capacitive_load_unit"]
        farad = float(load) * FARAD[unit.lower()]
    except (KeyError, AttributeError, ValueError) as error:
        raise InputError(f"{path}: cannot read the voltage and load units ({error})")
    return farad * volt * volt * 1e12


def edge_energy(table, path, where):
    try:
        values = [float(value) for text in table.attributes["values"] for value in text.split(",")]
    except (KeyError, ValueError):
        raise InputError(f"{path}: {where}: no values")
    if not values:
        raise InputError(f"{path}: {where}: no values")
    # The slew at the pin is not in the sign-off output, so only a flat table is taken.
    if max(values) != min(values):
        raise InputError(f"{path}: {where}: energy varies with slew ({min(values)} to {max(values)})")
    return values[0]


def read_bank_liberty(path):
    library = parse_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise InputError(f"{path}: one cell expected, {len(cells)} found")
    cell = cells[0]
    scale = energy_scale_pj(library, path)
    energies = {}
    for pin in cell.find("pin"):
        if pin.attributes.get("clock") != "true":
            continue
        name = pin.arguments[0]
        powers = pin.find("internal_power")
        if len(powers) != 1:
            raise InputError(f"{path}: clock pin {name}: one internal_power group expected")
        rise = powers[0].find("rise_power")
        fall = powers[0].find("fall_power")
        if len(rise) != 1 or len(fall) != 1:
            raise InputError(f"{path}: clock pin {name}: no rise_power or fall_power")
        energies[name] = (scale * edge_energy(rise[0], path, f"{name} rise_power"),
                          scale * edge_energy(fall[0], path, f"{name} fall_power"))
    if not energies:
        raise InputError(f"{path}: no clock pin in cell {cell.arguments[0]}")
    return cell.arguments[0], energies


# BREAKDOWN
class Sum:
    def __init__(self):
        self.count, self.internal, self.switching, self.leakage = 0, 0.0, 0.0, 0.0

    def add(self, internal, switching, leakage, count=1):
        self.count += count
        self.internal += internal
        self.switching += switching
        self.leakage += leakage

    def plus(self, other, times=1):
        self.add(times * other.internal, times * other.switching, times * other.leakage,
                 times * other.count)

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


def standard_cells(rows, groups, skip):
    classes = {name: Sum() for name in ("buffers", "gates", "muxes", "registers", "logic")}
    for instance, cell, internal, switching, leakage, total in rows:
        if cell in skip:
            continue
        if instance in groups["clock"]:
            name = "gates" if CLOCK_GATE.match(cell) else "buffers" if CLOCK_BUFFER.match(cell) else "muxes"
        elif instance in groups["sequential"]:
            name = "registers"
        else:
            name = "logic"
        classes[name].add(internal, switching, leakage, 1 if total else 0)
    classes["clock"] = Sum()
    for name in ("buffers", "gates", "muxes"):
        classes["clock"].plus(classes[name])
    classes["all"] = Sum()
    for name in ("clock", "registers", "logic"):
        classes["all"].plus(classes[name])
    return classes


def check_members(rows, groups, path):
    names = {row[0] for row in rows}
    for name, members in groups.items():
        missing = members - names
        if missing:
            raise InputError(f"{path}: {len(missing)} {name} instances not in the table, "
                             f"such as {sorted(missing)[0]}")


def close(a, b):
    return abs(a - b) <= 1e-6 * max(1.0, abs(a), abs(b))


def breakdown(top, partition, bank_lib, limits):
    bank_cell, energies = read_bank_liberty(bank_lib)
    partition_name, partition_mw, _ = read_report(partition)
    top_name, total_mw, macro_mw = read_report(top)

    # partition, one copy
    partition_rows = read_instances(partition)
    partition_groups = read_groups(partition)
    check_members(partition_rows, partition_groups, partition / "power" / "instances.tsv")
    copy = standard_cells(partition_rows, partition_groups, skip=set())
    if not close(copy["all"].total, partition_mw):
        raise InputError(f"{partition}: the instance table gives {copy['all'].total:.6f} mW, "
                         f"the report {partition_mw:.6f} mW")

    # top
    rows = read_instances(top)
    groups = read_groups(top)
    check_members(rows, groups, top / "power" / "instances.tsv")
    cells = standard_cells(rows, groups, skip={bank_cell, partition_name})
    banks = [row for row in rows if row[1] == bank_cell]
    copies = sum(1 for row in rows if row[1] == partition_name)
    if not banks:
        raise InputError(f"{top}: no instance of {bank_cell}")
    if not copies:
        raise InputError(f"{top}: no instance of {partition_name}")

    # bank clock pins
    pins = {f"{row[0]}.{pin}": row[0] for row in banks for pin in energies}
    rates = read_activity(top, pins)
    clock_pins, rest, bank_detail = Sum(), Sum(), []
    for instance, cell, internal, switching, leakage, total in banks:
        pin_mw = {pin: rates[f"{instance}.{pin}"] / 2 * sum(energies[pin]) * 1e-9 for pin in energies}
        clock_mw = sum(pin_mw.values())
        if clock_mw > internal * (1 + 1e-6):
            raise InputError(f"{instance}: clock pins give {clock_mw:.4f} mW, more than the "
                             f"{internal:.4f} mW of internal power that the run found")
        clock_pins.add(clock_mw, 0.0, 0.0)
        rest.add(internal - clock_mw, switching, leakage)
        bank_detail.append((instance, {pin: rates[f"{instance}.{pin}"] for pin in energies}, clock_mw, total))

    # budget beyond Liberty
    try:
        budget_per = tomllib.loads(need(limits).read_text()).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{limits}: {error}")
    if partition_name in budget_per:
        raise InputError(f"{limits}: a power figure for {partition_name} is not handled here")
    budget, budget_count = 0.0, 0
    for cell, value in budget_per.items():
        count = sum(1 for row in rows if row[1] == cell)
        budget += count * value
        budget_count += count

    partitions = {name: Sum() for name in ("clock", "registers", "logic", "all")}
    for name, value in partitions.items():
        value.plus(copy[name], copies)

    measured = cells["all"].total + clock_pins.total + rest.total + partitions["all"].total
    if not close(macro_mw, clock_pins.total + rest.total + partitions["all"].total + budget):
        raise InputError(f"{top}: banks, partitions and budget give "
                         f"{clock_pins.total + rest.total + partitions['all'].total + budget:.4f} mW, "
                         f"the report's macro power {macro_mw:.4f} mW")
    if not close(total_mw, measured + budget):
        raise InputError(f"{top}: the breakdown gives {measured + budget:.4f} mW, "
                         f"the report {total_mw:.4f} mW")
    return {
        "top": top_name, "partition": partition_name, "bank": bank_cell, "energies": energies,
        "banks": len(banks), "copies": copies, "bank_detail": bank_detail,
        "clock_pins": clock_pins, "bank_rest": rest, "copy": copy, "partitions": partitions,
        "cells": cells, "budget": budget, "budget_count": budget_count, "budget_per": budget_per,
        "measured": measured, "total": total_mw,
    }


# TABLES
def render(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[i]) for row in text) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule])


def mw(value):
    return "" if value is None else f"{value:.3f}"


def class_rows(result):
    rows = []

    def add(label, value, count=True):
        rows.append([label, value.count if count else "", mw(value.internal), mw(value.switching),
                     mw(value.leakage), mw(value.total)])

    banks = result["banks"]
    add(f"banks, clock pins ({', '.join(result['energies'])})", result["clock_pins"], False)
    rows[-1][1] = banks
    add("banks, other pins and leakage", result["bank_rest"], False)
    rows[-1][1] = banks
    for name in ("clock", "registers", "logic", "all"):
        add(f"{result['partition']}, one copy, {name}", result["copy"][name])
    for name in ("clock", "registers", "logic", "all"):
        add(f"{result['partition']} x{result['copies']}, {name}", result["partitions"][name])
    cells = result["cells"]
    add("top cells, clock buffers and inverters", cells["buffers"])
    add("top cells, clock gates", cells["gates"])
    add("top cells, clock muxes and other", cells["muxes"])
    add("top cells, clock", cells["clock"])
    add("top cells, registers", cells["registers"])
    add("top cells, logic", cells["logic"])
    add("top cells, all", cells["all"])
    rows.append(["measured, Liberty and activity", "", "", "", "", mw(result["measured"])])
    budget = ", ".join(f"{value} mW a {cell}" for cell, value in result["budget_per"].items())
    rows.append([f"budget beyond Liberty ({budget or 'none'})", result["budget_count"],
                 "", "", "", mw(result["budget"])])
    rows.append(["total as signed off", "", "", "", "", mw(result["total"])])
    return rows


def group_rows(result):
    copies, cells = result["partitions"], result["cells"]
    groups = [
        ("clock, banks' clock pins included", result["clock_pins"].total + cells["clock"].total + copies["clock"].total),
        ("registers", cells["registers"].total + copies["registers"].total),
        ("logic", cells["logic"].total + copies["logic"].total),
        ("banks, other pins and leakage", result["bank_rest"].total),
        ("measured", result["measured"]),
    ]
    return [[label, mw(value), f"{100 * value / result['measured']:.1f}"] for label, value in groups]


def bank_summary(result):
    lines = []
    for pin, (rise, fall) in result["energies"].items():
        lines.append(f"{result['bank']} {pin}: {rise:.4g} pJ a rising edge, {fall:.4g} pJ a falling edge")
    rates = sorted({rate for _, pins, _, _ in result["bank_detail"] for rate in pins.values()})
    span = " to ".join(dict.fromkeys(f"{rate / 1e9:.5g}" for rate in (rates[0], rates[-1])))
    lines.append(f"clock pin activity: {span} G edges/s, each edge at the energy above")
    for instance, pins, clock_mw, total in result["bank_detail"]:
        lines.append(f"{instance}: clock pins {clock_mw:.4f} mW of {total:.4f} mW")
    return "\n".join(lines)


def record(result):
    header = ["group", "instances", "internal mW", "switching mW", "leakage mW", "total mW"]
    parts = [
        f"{result['top']} with {result['copies']} x {result['partition']} and {result['banks']} x {result['bank']}",
        "",
        render(header, class_rows(result)),
        "",
        render(["group, partitions counted", "mW", "% of measured"], group_rows(result)),
        "",
        bank_summary(result),
    ]
    return "\n".join(parts) + "\n"


def comparison(before, after):
    def figures(result):
        cells, copies = result["cells"], result["partitions"]
        return [
            ("total as signed off", result["total"]),
            ("budget beyond Liberty", result["budget"]),
            ("measured", result["measured"]),
            ("banks, clock pins", result["clock_pins"].total),
            ("banks, other pins and leakage", result["bank_rest"].total),
            (f"{result['partition']}, all copies", copies["all"].total),
            (f"{result['partition']}, all copies, clock", copies["clock"].total),
            (f"{result['partition']}, all copies, registers", copies["registers"].total),
            (f"{result['partition']}, all copies, logic", copies["logic"].total),
            ("top cells", cells["all"].total),
            ("top cells, clock", cells["clock"].total),
            ("top cells, registers", cells["registers"].total),
            ("top cells, logic", cells["logic"].total),
            ("top cells, leakage", cells["all"].leakage),
        ]

    rows = []
    for (label, old), (_, new) in zip(figures(before), figures(after)):
        rows.append([label, mw(old), mw(new), f"{new - old:+.3f}"])
    return render(["group", "before mW", "after mW", "change mW"], rows) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power by group and instance class from the sign-off power runs")
    parser.add_argument("--top", type=Path, help="the top's sign-off output")
    parser.add_argument("--partition", type=Path, help="the partition's sign-off output")
    parser.add_argument("--before", type=Path, help="a sign-off output folder holding both levels")
    parser.add_argument("--after", type=Path, help="a sign-off output folder holding both levels")
    parser.add_argument("--top-name", default="fra_top")
    parser.add_argument("--partition-name", default="fra_phy")
    parser.add_argument("--bank-lib", type=Path, required=True)
    parser.add_argument("--limits", type=Path, required=True, help="the limits file with the bank figure")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    try:
        if arguments.before or arguments.after:
            if not (arguments.before and arguments.after):
                parser.error("--before and --after go together")
            results = [breakdown(folder / arguments.top_name, folder / arguments.partition_name,
                                 arguments.bank_lib, arguments.limits)
                       for folder in (arguments.before, arguments.after)]
            text = comparison(*results)
        else:
            if not (arguments.top and arguments.partition):
                parser.error("give --top and --partition, or --before and --after")
            text = record(breakdown(arguments.top, arguments.partition, arguments.bank_lib, arguments.limits))
    except InputError as error:
        sys.exit(f"power record: FAIL: {error}")

    sys.stdout.write(text)
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)


if __name__ == "__main__":
    main()
