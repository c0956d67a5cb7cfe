#!/usr/bin/env python3
# DRC marker report

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

SHOWN_PER_RULE = 5


class ReportError(Exception):
    pass


def unquoted(text):
    # KLayout quotes names that hold dots or other special characters
    text = (text or "").strip()
    if len(text) >= 2 and text[0] == text[-1] == "'":
        text = text[1:-1].replace("\\'", "'").replace("\\\\", "\\")
    return text


def read_report(path):
    """Rules (name: description) and markers (rule, cell, values) of a KLayout report database."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(str(error)) from error
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise ReportError("not a KLayout report database")

    # Read the rules, nested ones as PARENT.CHILD
    rules = {}

    def walk(node, prefix):
        for category in node.findall("category"):
            name = prefix + unquoted(category.findtext("name"))
            rules[name] = " ".join((category.findtext("description") or "").split())
            inner = category.find("categories")
            if inner is not None:
                walk(inner, name + ".")

    walk(root.find("categories"), "")

    # Read the markers
    markers = []
    for item in root.find("items").findall("item"):
        rule = ".".join(unquoted(part) for part in re.findall(r"'(?:[^'\\]|\\.)*'|[^.']+", item.findtext("category") or ""))
        values = [value.text or "" for value in item.iter("value")]
        markers.append((rule, unquoted(item.findtext("cell")), values))
    return rules, markers


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def place(values):
    """The bounding box of a marker's first shape, as text in um."""
    for value in values:
        kind, _, shape = value.partition(": ")
        if kind in ("polygon", "box", "edge", "edge-pair", "path"):
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape)]
            xs, ys = numbers[0::2], numbers[1::2]
            if xs and len(xs) == len(ys):
                return f"({min(xs):.3f},{min(ys):.3f};{max(xs):.3f},{max(ys):.3f})"
    return None


def main():
    parser = argparse.ArgumentParser(description="Count the markers of a KLayout DRC report; fail on any.")
    parser.add_argument("report")
    parser.add_argument("--name", default="drc_report", help="name on the verdict line")
    parser.add_argument("--expect", nargs="*", default=[], help="rules that the deck must have run")
    args = parser.parse_args()

    def verdict(word, text, code):
        print(f"{args.name}: {word} {text}", flush=True)
        sys.exit(code)

    # Read the report
    print(f"drc_report: reading {args.report}", flush=True)
    try:
        rules, markers = read_report(args.report)
    except ReportError as error:
        verdict("FAIL", f"cannot read {args.report}: {error}", 2)
    missing = [rule for rule in args.expect if rule not in rules]
    if missing:
        verdict("FAIL", f"the deck did not run {' '.join(missing)} (see {args.report})", 2)
    unknown = sorted({rule for rule, _, _ in markers if rule not in rules})
    if unknown:
        verdict("FAIL", f"markers of undeclared rules {' '.join(unknown)} in {args.report}", 2)

    # Count and place the markers of each rule
    print(f"drc_report: {len(rules)} rules, {counted(len(markers), 'marker')}", flush=True)
    counts = {rule: 0 for rule in rules}
    for rule, cell, values in markers:
        counts[rule] += 1
        if counts[rule] <= SHOWN_PER_RULE:
            print(f"  {rule} in {cell} at {place(values) or 'an unreadable place'}")
    for rule, count in counts.items():
        print(f"{rule:<16} {count:>6}  {rules[rule]}")

    # Give the verdict
    if markers:
        broken = ", ".join(f"{rule} {count}" for rule, count in counts.items() if count)
        verdict("FAIL", f"{counted(len(markers), 'marker')} ({broken})", 1)
    verdict("PASS", f"0 markers in {len(rules)} rules", 0)


if __name__ == "__main__":
    main()
