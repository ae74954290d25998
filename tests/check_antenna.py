#!/usr/bin/env python3
# Strict antenna check

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# Exit status: 0 clean, 1 antenna markers, 2 not checked
CLEAN, MARKERS, NOT_CHECKED = 0, 1, 2

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Cumulative ratio that each layer's rules compare, as the kit's deck names it
METAL_RATIOS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                                 "sum_m1_tm1", "sum_m1_tm2"]))
VIA_RATIOS = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
RATIO_TAGS = {}
for metal, tag in METAL_RATIOS.items():
    RATIO_TAGS[f"Ant.b_{metal}"] = RATIO_TAGS[f"Ant.e_{metal}"] = tag
for via, tag in VIA_RATIOS.items():
    RATIO_TAGS[f"Ant.d_{via}"] = RATIO_TAGS[f"Ant.f_{via}"] = tag
RULES = ["Ant.a", "Ant.c"] + sorted(RATIO_TAGS) + ["Ant.g", "Ant.h", "Ant.i"]

# The kit's deck counts a net as protected when any diffusion joins it at
# full connectivity, so a driver that only a higher metal reaches hides the
# lower metals' charge. The stricter copy zeroes a layer's ratio only when a
# diode is on the net at that layer, and holds the deck's diode flag at 0, so
# the limit without a diode applies everywhere.
SED_EDITS = ("s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; "
             "s/area(#{var})/area(d) > 0.16 ? 0 : &/")


class NotChecked(Exception):
    pass


def miss(message):
    print(f"MISS: {message}", flush=True)


def build_deck(kit_deck, deck):
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    if not os.path.isfile(kit_deck):
        raise NotChecked(f"the kit's antenna deck {kit_deck} is missing")
    with open(deck, "w") as out:
        result = subprocess.run(["sed", "-e", SED_EDITS, "-e", f"s|^ *script_dir = .*|script_dir = '{deck_dir}'|",
                                 kit_deck], stdout=out, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise NotChecked(f"sed stopped with exit status {result.returncode}: {result.stderr.strip()}")

    # Check that every edit changed the text exactly where the kit's deck has the pattern
    with open(kit_deck) as handle:
        original = handle.read()
    with open(deck) as handle:
        strict = handle.read()
    edits = [
        ("diode flag", "area(d) > 0.16 ? 1 : 0", "put('has_diode', 0)"),
        ("diode layer per net", "{ var =>", "{ \"d\" => diode, var =>"),
        ("ratio zeroed by a diode", "area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ]
    failed = []
    for name, old, new in edits:
        before = original.count(old)
        after = strict.count(new)
        if before == 0 or after != before:
            failed.append(f"{name}, '{old}' appears {before} times in the kit's deck and '{new}' {after} times "
                          f"in the copy")
        else:
            print(f"deck edit applied: {name}, {after} place{'s' if after > 1 else ''}", flush=True)
    script_lines = len(re.findall(r"^ *script_dir = .*$", original, re.MULTILINE))
    if script_lines == 0 or strict.count(f"script_dir = '{deck_dir}'") != script_lines:
        failed.append(f"script folder, {script_lines} script_dir lines in the kit's deck")
    else:
        print(f"deck edit applied: script folder {deck_dir}", flush=True)
    if failed:
        for name in failed:
            miss(f"deck edit did not apply: {name}")
        raise NotChecked(f"{len(failed)} of {len(edits) + 1} deck edits did not apply to {kit_deck}")
    print(f"wrote the strict deck {deck}", flush=True)


def run_klayout(klayout, deck, gds, top, report, log_path, threads):
    if os.path.exists(report):
        os.remove(report)
    command = [klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    print("running " + " ".join(command), flush=True)
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise NotChecked(f"klayout did not start: {error}")
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
        status = process.wait()
    minutes = (time.monotonic() - start) / 60
    print(f"klayout ended with exit status {status} after {minutes:.1f} min, log {log_path}", flush=True)
    if status != 0:
        raise NotChecked(f"klayout stopped with exit status {status} (see {log_path})")


def read_report(report):
    if not os.path.isfile(report):
        raise NotChecked(f"klayout wrote no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise NotChecked(f"report {report} is not readable: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise NotChecked(f"report {report} has no categories or items section")

    # Rules and their limits
    limits = {}
    for category in root.find("categories").findall("category"):
        name = (category.findtext("name") or "").strip()
        match = re.search(r"[=:]\s*([0-9.]+)\.?$", (category.findtext("description") or "").strip())
        limits[name] = match.group(1).rstrip(".") if match else None
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        raise NotChecked(f"report {report} lacks the rules {', '.join(missing)}")

    # Markers and the worst ratio of each rule
    markers = {}
    worst = {}
    for item in root.find("items").findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        markers[rule] = markers.get(rule, 0) + 1
        tag = RATIO_TAGS.get(rule)
        values = item.find("values")
        if tag is None or values is None:
            continue
        for value in values.findall("value"):
            match = re.fullmatch(rf"\[#{tag}\]\s*float:\s*(\S+)", (value.text or "").strip())
            if match:
                worst[rule] = max(worst.get(rule, 0.0), float(match.group(1)))
    return limits, markers, worst


def main():
    kit_folder = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    parser = argparse.ArgumentParser(description="Antenna ratios on a GDS with a strict copy of the kit's deck")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the deck copy, the report and the log")
    parser.add_argument("--kit-deck", default=os.path.join(kit_folder, "antenna.drc"))
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    report = os.path.join(args.out, "antenna.lyrdb")
    try:
        if not os.path.isfile(args.gds):
            raise NotChecked(f"GDS {args.gds} is missing")
        os.makedirs(args.out, exist_ok=True)

        # Build the strict deck, run it and read its report
        deck = os.path.join(args.out, "antenna_strict.drc")
        build_deck(args.kit_deck, deck)
        run_klayout(args.klayout, deck, args.gds, args.top, report, os.path.join(args.out, "klayout.log"),
                    args.threads)
        limits, markers, worst = read_report(report)
    except NotChecked as error:
        miss(str(error))
        print(f"check_antenna: FAIL {args.top}: not checked, {error}")
        return NOT_CHECKED
    except Exception as error:
        miss(f"the check stopped: {error!r}")
        print(f"check_antenna: FAIL {args.top}: not checked, {error}")
        return NOT_CHECKED

    # One line for every rule with markers
    for rule in sorted(markers, key=lambda name: RULES.index(name) if name in RULES else len(RULES)):
        count = markers[rule]
        text = f"{rule}: {count} marker{'s' if count > 1 else ''}"
        if rule in worst:
            text += f", worst ratio {worst[rule]:.1f}"
        if limits.get(rule):
            text += f" (limit {limits[rule]})"
        miss(text)
    total = sum(markers.values())
    if total:
        print(f"check_antenna: FAIL {args.top}: {total} markers in {len(markers)} of {len(limits)} rules, "
              f"report {report}")
        return MARKERS
    print(f"check_antenna: PASS {args.top}: no markers in {len(limits)} rules, report {report}")
    return CLEAN


if __name__ == "__main__":
    sys.exit(main())
