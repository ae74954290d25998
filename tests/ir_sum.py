#!/usr/bin/env python3
# Static IR drop of both levels, added per rail

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Miss(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"FAIL: {message}")
        sys.exit(1)


def need(path, what):
    if not path.is_file():
        raise Miss(f"no {what} {path}")
    return path


def tcl_setting(text, name, path):
    found = re.search(rf'^set ::so::{name} "([^"]*)"$', text, re.M)
    if not found:
        raise Miss(f"no ::so::{name} in {path}")
    return found.group(1)


def tcl_watts(text, path):
    found = re.search(r'^set ::so::watts \[list (.*)\]$', text, re.M)
    if not found:
        raise Miss(f"no ::so::watts in {path}")
    words = re.findall(r'"([^"]*)"', found.group(1))
    if len(words) % 2:
        raise Miss(f"odd ::so::watts list in {path}")
    return {name: float(value) for name, value in zip(words[0::2], words[1::2])}


def log_volts(text, label, path):
    found = re.search(rf"^{label}\s*:\s*(\S+) V$", text, re.M)
    if not found:
        raise Miss(f"no '{label}' line in {path}")
    return float(found.group(1))


# Worst drop of one rail in a voltage table, with its place
def csv_drop(path, supply, ground):
    worst = None
    with open(path, newline="") as table:
        lines = [line for line in table if not line.startswith("#")]
    rows = csv.reader(lines)
    header = next(rows, None)
    if header is None:
        raise Miss(f"{path} is empty")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Miss(f"{path} has no column {', '.join(missing)} (header: {','.join(header)})")
    index = {column: header.index(column) for column in COLUMNS}
    count = 0
    for number, row in enumerate(rows, start=2):
        if len(row) != len(header):
            raise Miss(f"{path} line {number}: {len(row)} fields, the header has {len(header)}")
        try:
            volts = float(row[index["Voltage"]])
        except ValueError:
            raise Miss(f"{path} line {number}: unparsed voltage '{row[index['Voltage']]}'")
        if not math.isfinite(volts):
            raise Miss(f"{path} line {number}: voltage {volts}")
        drop = volts if ground else supply - volts
        if worst is None or drop > worst[0]:
            worst = (drop, row[index["Instance"]].replace("\\", ""), row[index["X location"]], row[index["Y location"]])
        count += 1
    if not count:
        raise Miss(f"{path} has no rows")
    return worst, count


# One level's run: supply, per-rail drops, notes and the instances it powered
def read_run(folder, rails, design):
    print(f"reading the run of {design} in {folder}")
    if not folder.is_dir():
        raise Miss(f"no run folder {folder}")
    report_path = need(folder / "report.json", "report")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise Miss(f"{report_path} is not JSON: {error}")
    if report.get("top") != design:
        raise Miss(f"{report_path} is a run of {report.get('top')}, expected {design}")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise Miss(f"{report_path} has no ir check")
    items = {item.get("name"): item.get("text", "") for item in ir.get("items", [])}
    notes = " ".join(ir.get("notes", []))

    run = {"rails": {}, "notes": notes, "power_mw": report.get("figures", {}).get("power_mw")}
    supplies = set()
    for rail in rails:
        tcl_path = need(folder / "ir" / f"{rail}.tcl", "ir script")
        log_path = need(folder / "ir" / f"{rail}.log", "ir log")
        csv_path = need(folder / "ir" / f"{rail}.voltage.csv", "voltage table")
        tcl = tcl_path.read_text()
        if tcl_setting(tcl, "net", tcl_path) != rail:
            raise Miss(f"{tcl_path} solves net {tcl_setting(tcl, 'net', tcl_path)}, not {rail}")
        supply = float(tcl_setting(tcl, "volts", tcl_path))
        supplies.add(supply)
        log = log_path.read_text()
        if "SCRIPT FINISHED" not in log:
            raise Miss(f"{log_path} does not end in SCRIPT FINISHED")
        rail_volts = log_volts(log, "Supply voltage", log_path)
        ground = rail_volts == 0.0
        if not ground and abs(rail_volts - supply) > 0.005 * supply:
            raise Miss(f"{log_path} gives a supply of {rail_volts} V, the script {supply} V")
        (drop, instance, x, y), count = csv_drop(csv_path, supply, ground)

        # Check the table against the solver's log and the report
        logged = log_volts(log, "Worstcase IR drop", log_path)
        if abs(logged - drop) > 0.006 * max(logged, drop) + 1e-6:
            raise Miss(f"{csv_path} gives a worst drop of {drop * 1e3:.3f} mV, {log_path} {logged * 1e3:.3f} mV")
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Miss(f"{report_path} has no ir item drop/{rail}")
        found = re.search(r"([0-9.eE+-]+) mV", item)
        if not found:
            raise Miss(f"unparsed ir item drop/{rail} in {report_path}: '{item}'")
        if abs(float(found.group(1)) - drop * 1e3) > 0.0015 + 0.005 * drop * 1e3:
            raise Miss(f"{csv_path} gives a worst drop of {drop * 1e3:.3f} mV, {report_path} {found.group(1)} mV")

        run["rails"][rail] = {"drop": drop, "at": f"{instance} ({x}, {y})", "rows": count, "ground": ground,
                              "table": csv_path}
        kind = "ground" if ground else "supply"
        print(f"  {rail} ({kind}): worst drop {drop * 1e3:.3f} mV at {instance} ({x}, {y}), {count} pins read")
        if rail == rails[0]:
            run["watts"] = tcl_watts(tcl, tcl_path)
            run["script"] = tcl_path
    if len(supplies) != 1:
        raise Miss(f"the ir scripts in {folder} give supplies {sorted(supplies)}")
    run["supply"] = supplies.pop()
    return run


def main():
    parser = Parser(description="Adds the static IR drop of a partition's run and the top's run, per rail.")
    parser.add_argument("partition", type=Path, help="sign-off run folder of the partition")
    parser.add_argument("top", type=Path, help="sign-off run folder of the top")
    parser.add_argument("--partition-design", default="fbg_fiber")
    parser.add_argument("--top-design", default="fbg_top")
    parser.add_argument("--instances", nargs="+", default=["u_fiber0", "u_fiber1", "u_fiber2", "u_fiber3"])
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--report", type=Path, help="file for the results table")
    args = parser.parse_args()

    misses = []
    partition = read_run(args.partition, args.rails, args.partition_design)
    top = read_run(args.top, args.rails, args.top_design)

    # Check that the partition's run is fed at its own pins
    for rail in args.rails:
        if not re.search(rf"\b{rail} over its \d+ pin shapes\b", partition["notes"]):
            misses.append(f"the partition's ir run does not say that {rail} is fed over its pins (notes: {partition['notes']})")
    if partition["supply"] != top["supply"]:
        misses.append(f"the partition's run has a supply of {partition['supply']} V, the top's {top['supply']} V")

    # Check that the top's run holds each partition as a block with its own current
    # The top's ir script reads the top's layout and powers its own instances only. Each
    # partition is a block there, fed at its pins with the power of the partition's run,
    # so the top's figure stops at the partition pins and the partition's drop adds to it.
    inside = sorted(name for name in top["watts"] if any(name.startswith(f"{block}/") for block in args.instances))
    if inside:
        misses.append(f"the top's ir run powers cells inside the partitions ({inside[0]}), so its layout holds them flat "
                      "and its figure already contains their grid")
    if not inside:
        print(f"the top's ir run ({top['script']}) powers {', '.join(args.instances)} as blocks at their pins, so its "
              "drop stops at the partition pins and the partition's own drop adds to it")
    for block in args.instances:
        watts = top["watts"].get(block)
        if not watts:
            misses.append(f"the top's ir run gives {block} no power, so its drop leaves out the partition's current")
            continue
        own_mw = partition["power_mw"]
        print(f"{block}: {watts * 1e3:.3f} mW in the top's run, {own_mw} mW in the partition's run")
        if own_mw is None or watts * 1e3 < 0.99 * own_mw:
            misses.append(f"the top's ir run draws {watts * 1e3:.3f} mW through {block}, below the partition's own "
                          f"{own_mw} mW")

    # Add the worst drops per rail, a bound where the two worst places differ
    supply = top["supply"]
    lines = ["rail,partition_mv,top_mv,sum_mv,sum_pct,limit_pct,supply_v"]
    print(f"{'rail':5} {'partition mV':>13} {'top mV':>9} {'sum mV':>9} {'sum %':>7}  (limit {args.limit_pct}% of {supply} V)")
    for rail in args.rails:
        low = partition["rails"][rail]["drop"]
        high = top["rails"][rail]["drop"]
        total = low + high
        percent = 100.0 * total / supply
        print(f"{rail:5} {low * 1e3:13.3f} {high * 1e3:9.3f} {total * 1e3:9.3f} {percent:7.3f}")
        lines.append(f"{rail},{low * 1e3:.3f},{high * 1e3:.3f},{total * 1e3:.3f},{percent:.3f},{args.limit_pct},{supply}")
        if percent > args.limit_pct:
            misses.append(f"{rail} drops {total * 1e3:.3f} mV = {percent:.3f}% of {supply} V, over {args.limit_pct}% "
                          f"(partition {low * 1e3:.3f} mV at {partition['rails'][rail]['at']}, "
                          f"top {high * 1e3:.3f} mV at {top['rails'][rail]['at']})")

        # Show the top's drop at each partition, where the table has one
        for row in csv.DictReader(line for line in open(top["rails"][rail]["table"]) if not line.startswith("#")):
            if row["Instance"] in args.instances:
                volts = float(row["Voltage"])
                drop = volts if top["rails"][rail]["ground"] else supply - volts
                print(f"      top's drop at {row['Instance']}/{row['Terminal']}: {drop * 1e3:.3f} mV")

    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")

    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        count = f"{len(misses)} misses" if len(misses) > 1 else "1 miss"
        print(f"FAIL: IR drop sum not met, {count}, the first: {misses[0]}")
        return 1
    print(f"PASS: the static IR drop of both levels is within {args.limit_pct}% on every rail")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Miss as miss:
        print(f"MISS: {miss}")
        print(f"FAIL: {miss}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL: crashed: {type(error).__name__}: {error}")
        sys.exit(1)
