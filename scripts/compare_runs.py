#!/usr/bin/env python3
"""Before-and-after table of two sign-off runs.

Reads, for each run, sign-off's folder of the peak workload and of the
BIST workload (report.json and ir/), the project's current density
reports of both workloads, and any number of folders of DRC markers
(KLayout report databases, *.lyrdb). Writes, as plain text:

- setup and hold slack by mode and corner;
- power, IR drop on VDD and VSS, and the worst current density on both
  workloads;
- utilization, cell area, placed cells, wire length and vias;
- DRC markers by deck part (one report database) and rule.

Every input it is given must be there and parse; anything missing or
unread stops it with an error, so that no figure is shown as zero by
default.

Usage:
  compare_runs.py --before NAME SIGNOFF BIST CD_PEAK CD_BIST
                  --after  NAME SIGNOFF BIST CD_PEAK CD_BIST
                  [--drc LABEL BEFORE_DIR AFTER_DIR] ...
"""
import argparse
import json
import os
import re
import sys
import xml.etree.ElementTree as ET

MODES = ("func", "bist", "shift", "capture")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def fail(message):
    sys.exit(f"compare_runs: {message}")


def figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report:
        fail(f"{path} has no figures")
    return report["figures"]


def figure(figs, key, where):
    if key not in figs:
        fail(f"{where} has no figure {key}")
    return float(figs[key])


def ir_drop(folder, net):
    """Worst IR drop of one net, in percent of the supply."""
    path = os.path.join(folder, "ir", f"{net}.log")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path).read()
    drop = re.search(r"^Worstcase IR drop:\s*([0-9.eE+-]+) V", text, re.M)
    supply = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V", text, re.M)
    if not drop or not supply:
        fail(f"{path} has no worst-case drop or supply line")
    volts = float(supply.group(1)) or 1.2  # VSS reports a supply of 0 V
    if float(supply.group(1)) == 0.0:
        vdd = os.path.join(folder, "ir", "VDD.log")
        found = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V", open(vdd).read(), re.M)
        if not found:
            fail(f"{vdd} has no supply line")
        volts = float(found.group(1))
    return 100.0 * float(drop.group(1)) / volts


def current_density(path):
    """Worst share of the limit per net, with its layer."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    worst = {}
    net = None
    verdict = None
    for line in open(path):
        found = re.match(r"current_density: (\S+), \d+ segments", line)
        if found:
            net = found.group(1)
            continue
        found = re.match(r"\s+(\S+)\s+([0-9.]+)% of the limit", line)
        if found:
            if net is None:
                fail(f"{path}: a layer line before any net line")
            share = float(found.group(2))
            if net not in worst or share > worst[net][0]:
                worst[net] = (share, found.group(1))
            continue
        found = re.match(r"current_density: (PASS|FAIL)", line)
        if found:
            verdict = found.group(1)
    if not worst or verdict is None:
        fail(f"{path} has no layer lines or no verdict")
    return worst, verdict


def markers(folder):
    """Markers per report database and rule."""
    if not os.path.isdir(folder):
        fail(f"{folder} is missing")
    counts = {}
    names = sorted(n for n in os.listdir(folder) if n.endswith(".lyrdb"))
    if not names:
        fail(f"{folder} holds no report database")
    for name in names:
        part = name[: -len(".lyrdb")]
        rules = {}
        try:
            root = ET.parse(os.path.join(folder, name)).getroot()
        except ET.ParseError as error:
            fail(f"{folder}/{name} does not parse: {error}")
        categories = root.find("categories")
        if categories is None:
            fail(f"{folder}/{name} has no categories")
        for category in categories.iter("category"):
            rules.setdefault(category.findtext("name").strip("'"), 0)
        items = root.find("items")
        for item in (items if items is not None else []):
            rule = item.findtext("category").strip("'")
            rules[rule] = rules.get(rule, 0) + 1
        counts[part] = rules
    return counts


def run(args):
    name, signoff, bist, cd_peak, cd_bist = args
    return {
        "name": name,
        "figs": figures(signoff),
        "bist": figures(bist),
        "ir": {net: ir_drop(signoff, net) for net in ("VDD", "VSS")},
        "ir_bist": {net: ir_drop(bist, net) for net in ("VDD", "VSS")},
        "cd": current_density(cd_peak),
        "cd_bist": current_density(cd_bist),
    }


def row(label, before, after, unit="", digits=3):
    def show(value):
        return f"{value:+.{digits}f}{unit}" if unit == " ns" else f"{value:.{digits}f}{unit}"
    delta = after - before
    return f"  {label:34s} {show(before):>13s} {show(after):>13s} {delta:+12.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs=5, required=True)
    parser.add_argument("--after", nargs=5, required=True)
    parser.add_argument("--drc", nargs=3, action="append", default=[],
                        metavar=("LABEL", "BEFORE", "AFTER"))
    args = parser.parse_args()
    a = run(args.before)
    b = run(args.after)
    head = f"  {'':34s} {a['name']:>13s} {b['name']:>13s} {'change':>12s}"

    print("Setup and hold slack by mode and corner (sign-off, peak workload's run)")
    print(head)
    for kind in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                key = f"{kind}_slack_{mode}_{corner}_ns"
                print(row(f"{kind} {mode} {corner.split('_')[0]}",
                          figure(a["figs"], key, a["name"]), figure(b["figs"], key, b["name"]), " ns"))
    print()
    print("Power, IR drop and current density")
    print(head)
    for label, fig in (("peak workload", "figs"), ("BIST workload", "bist")):
        print(row(f"power, {label} (mW)", figure(a[fig], "power_mw", a["name"]),
                  figure(b[fig], "power_mw", b["name"]), "", 2))
    for label, key in (("peak workload", "ir"), ("BIST workload", "ir_bist")):
        for net in ("VDD", "VSS"):
            print(row(f"IR drop {net}, {label} (%)", a[key][net], b[key][net], "", 3))
    for label, key in (("peak workload", "cd"), ("BIST workload", "cd_bist")):
        for net in ("VDD", "VSS"):
            (sa, la), (sb, lb) = a[key][0][net], b[key][0][net]
            print(row(f"current density {net}, {label} (%)", sa, sb, "", 1)
                  + f"   worst layer {la} / {lb}")
        print(f"  {'current density verdict, ' + label:34s} {a[key][1]:>13s} {b[key][1]:>13s}")
    print()
    print("Utilization and size")
    print(head)
    for key, label, digits in (("utilisation_pct", "utilization, sign-off's figure (%)", 2),
                               ("cell_area_um2", "cell area (um2)", 0),
                               ("placed_cells", "placed cells", 0),
                               ("wire_length_um", "wire length (um)", 0),
                               ("vias", "vias", 0)):
        print(row(label, figure(a["figs"], key, a["name"]), figure(b["figs"], key, b["name"]), "", digits))
    for label, before, after in args.drc:
        print()
        print(f"DRC markers by deck part and rule: {label} (rules with a marker in either run)")
        print(head)
        ma, mb = markers(before), markers(after)
        for part in sorted(set(ma) | set(mb)):
            if part not in ma or part not in mb:
                fail(f"deck part {part} is in one run only")
            rules = sorted(set(ma[part]) | set(mb[part]))
            total_a = sum(ma[part].values())
            total_b = sum(mb[part].values())
            print(f"  {part + ' (all rules)':34s} {total_a:>13d} {total_b:>13d} {total_b - total_a:+12d}")
            for rule in rules:
                ca, cb = ma[part].get(rule, 0), mb[part].get(rule, 0)
                if ca or cb:
                    print(f"    {rule:32s} {ca:>13d} {cb:>13d} {cb - ca:+12d}")


if __name__ == "__main__":
    main()
