#!/usr/bin/env python3
# Stricter antenna deck report

import argparse
import math
import re
import sys

from drc_report import ReportError, counted, place, read_report

LIMIT = 200.0
MAY_STAND = 220.0

# Cumulative metal ratio that each Ant.b rule marks, lowest metal first
METALS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")

# Rules that the deck writes: ratio rules, rules that the stricter copy
# can never mark (it counts no diode), and rules where any marker is a miss
RATIO_RULES = {f"Ant.b_{metal}": tag for metal, tag in METALS.items()}
DIODE_RULES = {f"Ant.e_{metal}" for metal in METALS} | {f"Ant.f_{via}" for via in VIAS}
PLAIN_RULES = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} | {f"Ant.d_{via}" for via in VIAS}
VALUE = re.compile(r"\[#?(\w+)\] float: (\S+)$")


def main():
    parser = argparse.ArgumentParser(description="Judge the stricter antenna deck's report.")
    parser.add_argument("report")
    args = parser.parse_args()
    allowance = f"(limit {LIMIT:g}, {MAY_STAND:g} may stand)"

    def verdict(word, text, code):
        print(f"antenna_strict: {word} {text}", flush=True)
        sys.exit(code)

    def unreadable(reason):
        verdict("FAIL", f"cannot read {args.report}: {reason}", 2)

    # Read the report and hold its rules to the deck's
    print(f"antenna_report: reading {args.report}", flush=True)
    try:
        rules, markers = read_report(args.report)
    except ReportError as error:
        unreadable(error)
    known = set(RATIO_RULES) | DIODE_RULES | PLAIN_RULES
    missing = sorted(known - set(rules))
    if missing:
        unreadable(f"the deck did not run {' '.join(missing)}")
    unknown = sorted((set(rules) | {rule for rule, _, _ in markers}) - known)
    if unknown:
        unreadable(f"unknown rules {' '.join(unknown)}")
    print(f"antenna_report: {len(rules)} rules, {counted(len(markers), 'marker')}", flush=True)

    # Collect each gate's cumulative ratio on every metal that marks it
    gates = {}
    counts = {rule: 0 for rule in rules}
    for rule, cell, values in markers:
        counts[rule] += 1
        if rule in DIODE_RULES:
            unreadable(f"{rule} marks a gate, but the stricter deck counts no diode")
        if rule not in RATIO_RULES:
            continue
        where = place(values)
        found = dict(match.groups() for match in map(VALUE.match, values) if match)
        try:
            ratio = float(found[RATIO_RULES[rule]])
        except (KeyError, ValueError):
            unreadable(f"the {rule} marker at {where} has no readable {RATIO_RULES[rule]}")
        if where is None or not math.isfinite(ratio) or ratio < LIMIT:
            unreadable(f"the {rule} marker at {where} has ratio {ratio}, which the rule does not mark")
        gates.setdefault((cell, where), {})[rule.split("_", 1)[1]] = ratio

    # List the gates, worst first, each with the lowest metal at its worst ratio
    worst_gates = []
    for (cell, where), ratios in gates.items():
        worst = max(ratios.values())
        metal = next(metal for metal in METALS if ratios.get(metal, -1.0) >= worst * (1 - 1e-9))
        worst_gates.append((worst, metal, cell, where))
    worst_gates.sort(key=lambda gate: -gate[0])
    for worst, metal, cell, where in worst_gates:
        judged = f"over {MAY_STAND:g}" if worst > MAY_STAND else "may stand"
        print(f"gate at {where} um in {cell}: worst {worst:.1f} from {metal} up, {judged}")

    # Count the markers of each rule
    for rule, count in counts.items():
        if count:
            print(f"{rule:<16} {count:>6}  {rules[rule]}")
    quiet = sum(1 for count in counts.values() if not count)
    print(f"0 markers in each of the {'other ' if quiet < len(counts) else ''}{quiet} rules")

    # Give the verdict
    over = [gate for gate in worst_gates if gate[0] > MAY_STAND]
    plain = {rule: count for rule, count in counts.items() if rule in PLAIN_RULES and count}
    worst = f"worst {worst_gates[0][0]:.1f} from {worst_gates[0][1]}" if worst_gates else "no gate marked"
    if over or plain:
        misses = [f"{counted(len(over), 'gate')} over {MAY_STAND:g}"] if over else []
        misses += [f"{counted(count, rule + ' marker')}" for rule, count in plain.items()]
        verdict("FAIL", f"{worst}, {', '.join(misses)} {allowance}", 1)
    verdict("PASS", f"{worst} {allowance}", 0)


if __name__ == "__main__":
    main()
