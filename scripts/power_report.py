#!/usr/bin/env python3
# Power integrity report

import argparse
import csv
import hashlib
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RAILS = ("VDD", "VSS")
SCALE = 1.25
NEAR_FRACTION = 0.10


class InputError(Exception):
    pass


def progress(message):
    print(f"power_report: {message}", flush=True)


def shown(path):
    # Name a path from the project's root where it lies under it
    path = Path(path).resolve()
    for base, prefix in ((ROOT / "build").resolve(), "build"), (ROOT.resolve(), ""):
        try:
            relative = path.relative_to(base)
        except ValueError:
            continue
        return str(Path(prefix) / relative) if prefix else str(relative)
    return str(path)


def read_text(path):
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    text = path.read_text()
    if not text:
        raise InputError(f"{path} is empty")
    return text


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def close(a, b, relative, absolute=0.0):
    return abs(a - b) <= max(relative * max(abs(a), abs(b)), absolute)


def field(table, keys, where):
    value = table
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise InputError(f"{where} has no {'.'.join(keys)}")
        value = value[key]
    return value


def match(pattern, text, where):
    found = re.fullmatch(pattern, text)
    if not found:
        raise InputError(f"{where}: cannot parse '{text}'")
    return found


# Outline

def read_outline(outline_tcl, config_mk):
    core_size = os.environ.get("CORE_SIZE")
    if not core_size:
        found = re.search(r"^export\s+CORE_SIZE\s*\??=\s*(\S+)", read_text(config_mk), re.M)
        if not found:
            raise InputError(f"{config_mk} sets no CORE_SIZE")
        core_size = found.group(1)
    if not outline_tcl.is_file():
        raise InputError(f"{outline_tcl} does not exist")

    # Source the outline and print its boxes
    script = (f"source {{{outline_tcl.resolve()}}}\n"
              "puts \"$die_size $core_x0 $core_y0 $core_x1 $core_y1 $notch_x0 $notch_y1\"\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env={**os.environ, "CORE_SIZE": core_size})
    if result.returncode != 0:
        raise InputError(f"tclsh on {outline_tcl} failed: {result.stderr.strip()}")
    lines = result.stdout.strip().splitlines()
    if len(lines) != 1 or len(lines[0].split()) != 7:
        raise InputError(f"tclsh on {outline_tcl} printed '{result.stdout.strip()}'")
    values = [number(text, f"outline of {outline_tcl}") for text in lines[0].split()]
    outline = dict(zip(("die", "x0", "y0", "x1", "y1", "notch_x0", "notch_y1"), values))
    outline["core_size"] = core_size
    outline["near"] = NEAR_FRACTION * (outline["x1"] - outline["x0"])
    if not (outline["x0"] < outline["notch_x0"] < outline["x1"] and outline["y0"] < outline["notch_y1"] < outline["y1"]):
        raise InputError(f"the notch of {outline_tcl} does not lie inside its core")
    return outline


def region(outline, x, y):
    # Place a point against the L
    corner_x, corner_y = outline["notch_x0"], outline["notch_y1"]
    if not (outline["x0"] <= x <= outline["x1"] and outline["y0"] <= y <= outline["y1"]):
        return "outside the core, in the core ring or a supply strap"
    if x > corner_x and y < corner_y:
        return "inside the notch"
    to_corner = math.hypot(x - corner_x, y - corner_y)
    to_vertical = math.hypot(x - corner_x, max(0.0, y - corner_y))
    to_horizontal = math.hypot(max(0.0, corner_x - x), y - corner_y)
    to_edges = min(to_vertical, to_horizontal)
    if to_corner <= outline["near"]:
        return f"at the notch corner, {to_corner:.0f} um from it"
    if to_edges <= outline["near"]:
        edge = "left" if to_vertical <= to_horizontal else "top"
        return f"along the notch's {edge} edge, {to_edges:.0f} um from it"
    return f"elsewhere, {to_corner:.0f} um from the notch corner"


# Sign-off's report

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    where = str(path)
    result = {"name": field(report, ["name"], where), "version": field(report, ["version"], where)}

    # Take the database that sign-off judged
    inputs = field(report, ["inputs"], where)
    databases = {name: digest for name, digest in inputs.items() if name.endswith(".odb")}
    if len(databases) != 1:
        raise InputError(f"{where} names {len(databases)} databases among its inputs, not one")
    result["odb"], result["odb_sha256"] = next(iter(databases.items()))

    # Read the power check
    power = field(report, ["checks", "power"], where)
    result["power_status"] = field(power, ["status"], where + " checks.power")
    items = {item.get("name"): item.get("text", "") for item in field(power, ["items"], where + " checks.power")}
    if "total" not in items:
        raise InputError(f"{where}: the power check has no item 'total'")
    total = match(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", items["total"], where + " power total")
    result["workload"], result["mode"], result["corner"] = total.group(2), total.group(3), total.group(4)
    for name in ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"):
        value = field(power, ["figures", name, "value"], where + " checks.power")
        if not isinstance(value, (int, float)):
            raise InputError(f"{where}: power figure {name} is '{value}', not a number")
        result[name] = float(value)
    if not close(result["power_mw"], number(total.group(1), where), 0.001):
        raise InputError(f"{where}: the power item says {total.group(1)} mW and the figure {result['power_mw']} mW")
    result["power_notes"] = list(field(power, ["notes"], where + " checks.power"))
    windows = [re.fullmatch(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns of the run's ([0-9.]+)", note)
               for note in result["power_notes"]]
    windows = [window for window in windows if window]
    if len(windows) != 1:
        raise InputError(f"{where}: the power check's notes give {len(windows)} activity windows, not one")
    result["from_ns"], result["to_ns"], result["run_ns"] = (number(text, where) for text in windows[0].groups())
    if not close(result["to_ns"] - result["from_ns"], result["workload_ns"], 0.0, 0.5):
        raise InputError(f"{where}: the window {result['from_ns']} to {result['to_ns']} ns is not workload_ns {result['workload_ns']}")

    # Read the IR check
    ir = field(report, ["checks", "ir"], where)
    result["ir_status"] = field(ir, ["status"], where + " checks.ir")
    result["ir_notes"] = list(field(ir, ["notes"], where + " checks.ir"))
    items = {item.get("name"): item.get("text", "") for item in field(ir, ["items"], where + " checks.ir")}
    result["drop"] = {}
    for rail in RAILS:
        if f"drop/{rail}" not in items:
            raise InputError(f"{where}: the IR check has no item drop/{rail}")
        drop = match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                     items[f"drop/{rail}"], f"{where} drop/{rail}")
        result["drop"][rail] = {
            "pct": number(drop.group(1), where), "limit_pct": number(drop.group(2), where),
            "mv": number(drop.group(3), where), "instance": drop.group(4).replace("\\", ""),
            "x": number(drop.group(5), where), "y": number(drop.group(6), where)}
    return result


# The testbench's counts in the peak window

PEAK_MACROS = ("cand0", "model0", "model1", "trace0", "trace1", "trace2", "trace3")
PEAK_LINKS = ("adc_words", "cmd_beats", "spi_edges")


def read_peak_counts(folder, report):
    path = folder / "report.json"
    where = str(path)
    figures = field(json.loads(read_text(path)), ["figures"], where)

    def figure(name):
        value = field(figures, [f"bench_{name}"], where + " figures")
        if not isinstance(value, (int, float)):
            raise InputError(f"{where}: bench figure {name} is '{value}', not a number")
        return value

    counts = {"from_ns": figure("peak_from_ns"), "to_ns": figure("peak_to_ns")}
    if not close(counts["from_ns"], report["from_ns"], 0.0, 0.5) or not close(counts["to_ns"], report["to_ns"], 0.0, 0.5):
        raise InputError(f"{where}: the bench's peak window {counts['from_ns']} to {counts['to_ns']} ns is not the "
                         f"power window {report['from_ns']} to {report['to_ns']} ns")
    for macro in PEAK_MACROS:
        counts[macro] = (int(figure(f"peak_{macro}_reads")), int(figure(f"peak_{macro}_writes")))
    for link in PEAK_LINKS:
        counts[link] = int(figure(f"peak_{link}"))
    return counts


# The IR analysis' logs and files

def read_ir_log(path, rail):
    text = read_text(path)
    if "SCRIPT FINISHED" not in text:
        raise InputError(f"{path} does not end with SCRIPT FINISHED")
    if f"All shapes on net {rail} are connected" not in text:
        raise InputError(f"{path} does not say that every shape of {rail} is connected")
    values = {}
    for key, label in (("power_w", "Total power"), ("supply_v", "Supply voltage"),
                       ("worst_drop_v", "Worstcase IR drop"), ("max_current_a", "Maximum current"),
                       ("resistors", "Number of resistors")):
        found = re.findall(rf"^{label}\s*:\s*(\S+?)(?:\s*[VWA])?$", text, re.M)
        if len(found) != 1:
            raise InputError(f"{path}: found {len(found)} lines '{label}', not one")
        values[key] = number(found[0], f"{path} {label}")
    return values


def check_ends_with_newline(path):
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        if handle.tell() == 0:
            raise InputError(f"{path} is empty")
        handle.seek(-1, os.SEEK_END)
        if handle.read(1) != b"\n":
            raise InputError(f"{path} ends in the middle of a line")


def read_voltages(path, rail):
    # Find the node farthest from its rail's supply
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    check_ends_with_newline(path)
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    worst = None
    ties = []
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != header:
            raise InputError(f"{path}: the header is not {','.join(header)}")
        for row in reader:
            where = f"{path} line {reader.line_num}"
            if len(row) != 6:
                raise InputError(f"{where}: {len(row)} fields, not 6: {','.join(row)}")
            x, y, volts = (number(text, where) for text in row[3:6])
            rows += 1
            level = -volts if rail == "VDD" else volts
            node = (row[0].replace("\\", ""), x, y, volts)
            if worst is None or level > worst:
                worst = level
                ties = [node]
            elif level == worst:
                ties.append(node)
    if rows == 0:
        raise InputError(f"{path} has no nodes")
    return {"nodes": rows, "ties": ties, "volts": ties[0][3]}


def read_currents(path):
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    check_ends_with_newline(path)
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
    rows = 0
    largest = 0.0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != header:
            raise InputError(f"{path}: the header is not {','.join(header)}")
        for row in reader:
            where = f"{path} line {reader.line_num}"
            if len(row) != 7:
                raise InputError(f"{where}: {len(row)} fields, not 7: {','.join(row)}")
            for text in (row[1], row[2], row[4], row[5]):
                number(text, where)
            largest = max(largest, abs(number(row[6], where)))
            rows += 1
    if rows == 0:
        raise InputError(f"{path} has no segments")
    return {"segments": rows, "max_current_a": largest}


# Sign-off's power table and log

def read_power_folder(folder, report):
    log = read_text(folder / "power.log")
    if "SCRIPT FINISHED" not in log.splitlines():
        raise InputError(f"{folder / 'power.log'} does not end with SCRIPT FINISHED")
    pins = re.findall(r"^PINS (\d+)$", log, re.M)
    if len(pins) != 1:
        raise InputError(f"{folder / 'power.log'}: found {len(pins)} lines 'PINS', not one")
    no_liberty = re.findall(r"^NO LIBERTY (\S+)$", log, re.M)
    errors = [line for line in log.splitlines() if line.startswith("Error")]
    if errors:
        raise InputError(f"{folder / 'power.log'}: {errors[0]}")

    # Name the macros from the Liberty files that sign-off used
    macro_cells = set()
    for lib in sorted(folder.glob("macro*.lib")):
        macro_cells.update(re.findall(r"^\s*cell\s*\(\s*([^)\s]+)\s*\)", lib.read_text(), re.M))
    if not macro_cells:
        raise InputError(f"{folder} has no macro Liberty file with a cell")

    # Sum the power table
    path = folder / "instances.tsv"
    check_ends_with_newline(path)
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    total = 0.0
    macros = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != header:
            raise InputError(f"{path}: the header is not {' '.join(header)}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {line_number}"
            if len(fields) != 6:
                raise InputError(f"{where}: {len(fields)} fields, not 6")
            watts = number(fields[5], where)
            total += watts
            if fields[1] in macro_cells:
                macros[fields[0]] = (fields[1], watts * 1000.0)
    if not macros:
        raise InputError(f"{path} lists no instance of {', '.join(sorted(macro_cells))}")
    if not close(total * 1000.0, report["power_mw"], 0.002):
        raise InputError(f"{path} sums to {total * 1000.0:.3f} mW, and sign-off reports {report['power_mw']:.3f} mW")
    macro_sum = sum(mw for _, mw in macros.values())
    if not close(macro_sum, report["macro_power_mw"], 0.002, 0.001):
        raise InputError(f"the macros in {path} sum to {macro_sum:.3f} mW, and sign-off reports {report['macro_power_mw']:.3f} mW")
    return {"pins": int(pins[0]), "no_liberty": no_liberty, "macros": macros}


def read_workload(label, folder):
    folder = Path(folder)
    progress(f"reading the {label} workload in {folder}")
    if not folder.is_dir():
        raise InputError(f"{folder} does not exist")
    workload = {"label": label, "folder": folder}
    workload["report"] = report = read_report(folder)
    workload["power"] = read_power_folder(folder / "power", report)
    if label == "peak":
        workload["counts"] = read_peak_counts(folder, report)
    workload["rails"] = {}
    for rail in RAILS:
        log = read_ir_log(folder / "ir" / f"{rail}.log", rail)
        progress(f"reading {rail}'s node voltages and segment currents")
        voltages = read_voltages(folder / "ir" / f"{rail}.voltage.csv", rail)
        currents = read_currents(folder / "ir" / f"{rail}.current.csv")
        workload["rails"][rail] = {"log": log, "voltages": voltages, "currents": currents}

        # Hold the files to the log and to sign-off's figures
        if currents["segments"] != int(log["resistors"]):
            raise InputError(f"{rail}.current.csv of {folder} has {currents['segments']} segments, and its log {int(log['resistors'])}")
        if not close(currents["max_current_a"], log["max_current_a"], 0.006):
            raise InputError(f"{rail}.current.csv of {folder} peaks at {currents['max_current_a']:.3e} A, and its log says {log['max_current_a']:.3e} A")
        if not close(log["power_w"] * 1000.0, report["power_mw"] - report["pad_power_mw"], 0.006):
            raise InputError(f"{rail}.log of {folder} analyses {log['power_w'] * 1000.0:.2f} mW, not sign-off's power less the pads' "
                             f"({report['power_mw'] - report['pad_power_mw']:.2f} mW)")
    supply = workload["rails"]["VDD"]["log"]["supply_v"]
    if supply <= 0:
        raise InputError(f"VDD.log of {folder} gives a supply of {supply} V")
    for rail in RAILS:
        data = workload["rails"][rail]
        volts = data["voltages"]["volts"]
        drop_v = supply - volts if rail == "VDD" else volts
        data["drop_mv"] = drop_v * 1000.0
        data["drop_pct"] = 100.0 * drop_v / supply
        stated = report["drop"][rail]
        if not close(drop_v, data["log"]["worst_drop_v"], 0.006):
            raise InputError(f"{rail}.voltage.csv of {folder} gives a drop of {data['drop_mv']:.3f} mV, and its log {data['log']['worst_drop_v'] * 1000.0:.3f} mV")
        if not close(data["drop_mv"], stated["mv"], 0.0, 0.006) or not close(data["drop_pct"], stated["pct"], 0.0, 0.0006):
            raise InputError(f"{rail}.voltage.csv of {folder} gives {data['drop_mv']:.3f} mV ({data['drop_pct']:.4f}%), "
                             f"and sign-off {stated['mv']} mV ({stated['pct']}%)")

        # Take the node that sign-off names, which must be among the worst
        named = [node for node in data["voltages"]["ties"] if node[0] == stated["instance"]
                 and close(node[1], stated["x"], 0.0, 0.01) and close(node[2], stated["y"], 0.0, 0.01)]
        if not named:
            raise InputError(f"sign-off names {stated['instance']} for {rail} of {folder}, which is not among the "
                             f"{len(data['voltages']['ties'])} worst nodes of {rail}.voltage.csv")
        data["worst"] = named[0]
    return workload


# The current density check's output

WIRE_LINE = (r"\s+(\S+)\s+([0-9.]+)% of the limit, (\S+) wire ([0-9.]+) um wide at ([-0-9.]+) ([-0-9.]+): "
             r"([0-9.]+) mA/um of ([0-9.]+)")
VIA_LINE = (r"\s+(\S+)\s+([0-9.]+)% of the limit, (\S+), (\d+) cuts at ([-0-9.]+) ([-0-9.]+): "
            r"([0-9.]+) mA per cut of ([0-9.]+)")
COUNTS_LINE = (r"current_density: (\d+) rail-to-pin taps judged at their rail's width, (\d+) segments off the drawn "
               r"grid judged at the layer's narrowest core wire or as one cut, (\d+) segments in the pad ring's own "
               r"metal and (\d+) in macro pins not judged")


def read_density(path, workload):
    progress(f"reading the current density output {path}")
    text = read_text(Path(path))
    result = {"path": Path(path), "nets": {}, "verdict": None}
    net = None
    for line_number, line in enumerate(text.splitlines(), 1):
        where = f"{path} line {line_number}"
        if result["verdict"] is not None and line.strip():
            raise InputError(f"{where}: text after the verdict: {line}")
        if line.startswith(" "):
            if net is None:
                raise InputError(f"{where}: a layer line outside a net's report: {line}")
            wire = re.fullmatch(WIRE_LINE, line)
            via = re.fullmatch(VIA_LINE, line)
            if not wire and not via:
                raise InputError(f"{where}: cannot parse '{line}'")
            found = wire or via
            group, share, layer = found.group(1), number(found.group(2), where), found.group(3)
            size, x, y = number(found.group(4), where), number(found.group(5), where), number(found.group(6), where)
            density, limit = number(found.group(7), where), number(found.group(8), where)
            if limit <= 0 or not close(100.0 * density / limit, share, 0.0, 0.06):
                raise InputError(f"{where}: {density} of {limit} is not {share}%")
            if group in result["nets"][net]["layers"]:
                raise InputError(f"{where}: {group} is reported twice for {net}")
            if wire:
                what = f"{size:.2f} um wire, {density:.4f} mA/um of {limit:g}"
            else:
                what = f"{int(size)} cut{'s' if int(size) != 1 else ''}, {density:.4f} mA per cut of {limit:g}"
            result["nets"][net]["layers"][group] = {"share": share, "layer": layer, "x": x, "y": y, "what": what,
                                                    "via": bool(via)}
            continue
        if not line.startswith("current_density:"):
            if line.startswith("[ERROR") or line.startswith("Error"):
                raise InputError(f"{where}: {line}")
            continue
        header = re.fullmatch(r"current_density: (\S+) on (\S+)", line)
        block = re.fullmatch(r"current_density: (\S+), (\d+) segments at ([0-9.]+) times the current, limit (\d+)%", line)
        counts = re.fullmatch(COUNTS_LINE, line)
        verdict = re.fullmatch(r"current_density: (PASS|FAIL (\d+) segments above (\d+)% of their limit)", line)
        if header:
            result["ir"], result["odb"] = header.group(1), header.group(2)
        elif line.startswith("current_density: limits ") or re.fullmatch(r"current_density: \S+ has vias in \d+ tiles and wires in \d+ tiles", line):
            pass
        elif block:
            net = block.group(1)
            if net in result["nets"]:
                raise InputError(f"{where}: {net} is reported twice")
            if not close(number(block.group(3), where), SCALE, 0.0, 1e-9):
                raise InputError(f"{where}: the check scales the current by {block.group(3)}, not {SCALE}")
            result["nets"][net] = {"segments": int(block.group(2)), "limit": int(block.group(4)), "layers": {}}
        elif counts:
            if net is None or "counts" in result["nets"][net]:
                raise InputError(f"{where}: counts outside a net's report")
            result["nets"][net]["counts"] = tuple(int(value) for value in counts.groups())
        elif verdict:
            result["verdict"] = "PASS" if verdict.group(1) == "PASS" else f"FAIL, {verdict.group(2)} segments above {verdict.group(3)}%"
        else:
            raise InputError(f"{where}: cannot parse '{line}'")

    # Hold the output to the workload it claims
    if "ir" not in result:
        raise InputError(f"{path} does not name the IR folder that it read")
    if result["verdict"] is None:
        raise InputError(f"{path} ends without PASS or FAIL")
    for rail in RAILS:
        if rail not in result["nets"]:
            raise InputError(f"{path} has no report for {rail}")
        data = result["nets"][rail]
        if not data["layers"] or "counts" not in data:
            raise InputError(f"{path}: the report for {rail} is incomplete")
        if data["segments"] != workload["rails"][rail]["currents"]["segments"]:
            raise InputError(f"{path} judged {data['segments']} segments of {rail}, and sign-off's file holds "
                             f"{workload['rails'][rail]['currents']['segments']}")
    if Path(result["ir"]).resolve() != (workload["folder"] / "ir").resolve():
        raise InputError(f"{path} read {result['ir']}, not {workload['folder'] / 'ir'}")
    odb = Path(result["odb"])
    if not odb.is_file():
        raise InputError(f"{path} names the database {odb}, which does not exist")
    digest = hashlib.sha256()
    with open(odb, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 22), b""):
            digest.update(chunk)
    if digest.hexdigest() != workload["report"]["odb_sha256"]:
        raise InputError(f"{path} read {odb}, which is not the database that sign-off judged in {workload['folder']}")
    return result


# Document

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    words = text.split()
    lines, line = [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > 78:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return lines


def section(title, mark="-"):
    return [title, mark * len(title), ""]


def peak_window_section(peak):
    counts = peak["counts"]
    out = section("Peak window", "~")
    out += paragraph(
        "The workload run of the testbench sends records 0 to 5 one per half-cycle, then frame 6 late in its "
        "half-cycle, so that no frame is ready at the next sync edge, and frames 7 and 8 at the engine's full rate. "
        "Each of them completes just after the update before it ends, so updates 6, 7 and 8 run back to back. "
        "The sync edge that sends record 6 falls in the last microsecond of update 7, while frame 8 arrives and "
        "the host reads trace bank A back over SPI without pause. Bank A was frozen after record 5, and bank B "
        "records from record 6 on.")
    out.append("")
    out += paragraph(
        f"The window runs from {counts['from_ns']:,.0f} to {counts['to_ns']:,.0f} ns. It opens with the first word of "
        "frame 8 on the ADC link, when the command frame of record 6 is already leaving, and it closes with that "
        "command frame's last beat, before frame 8 completes. The testbench counts each macro's accesses and each "
        "link's transfers in it, and fails when the lane, the model macros, bank B's writes, bank A's read-back or "
        "a link has none:")
    out.append("")
    roles = {"cand0": "candidate table of the lane", "model0": "model record, bits 63:0",
             "model1": "model record, bits 127:64", "trace0": "bank A, measured (held)",
             "trace1": "bank A, predicted (held)", "trace2": "bank B, measured (recording)",
             "trace3": "bank B, predicted (recording)"}
    rows = [[f"u_{macro}" if macro != "cand0" else "u_cand[0]", roles[macro], str(counts[macro][0]), str(counts[macro][1])]
            for macro in PEAK_MACROS]
    out += table(["macro", "role", "reads", "writes"], rows)
    out.append("")
    rows = [["ADC link", "words received", str(counts["adc_words"])],
            ["command link", "beats sent", str(counts["cmd_beats"])],
            ["SPI", "rising edges of spi_sclk", str(counts["spi_edges"])]]
    out += table(["link", "transfer", "count"], rows)
    out.append("")
    unread = [f"u_{macro}" for macro in PEAK_MACROS if counts[macro] == (0, 0)]
    if unread:
        reasons = {
            "u_trace0": "SPI reads one 32-bit trace word per 56-bit transfer, 2.85 us at 20 MHz with the 50 ns "
                        "gap, so a window shorter than one transfer holds the read of one of bank A's two macros",
            "u_trace1": "SPI reads one 32-bit trace word per 56-bit transfer, 2.85 us at 20 MHz with the 50 ns "
                        "gap, so a window shorter than one transfer holds the read of one of bank A's two macros",
        }
        for name in unread:
            out += paragraph(f"{name} is not accessed in the window: "
                             + reasons.get(name, "the testbench gives no reason for it, and this is a miss") + ".")
            out.append("")
    out += paragraph(
        "The window cannot be longer. A frame that completes while an update runs is held and sets "
        "FLAGS.update_overrun, so frame 8 must complete after update 7 ends, and its 48 words take 940 ns. The "
        "setup stage reads the last module's model record about 930 ns before the update ends, which is why frame "
        "8 completes only a few cycles after update 7 ends. The command frame takes 32 beats of the 60 MHz link, "
        "about 530 ns, and bounds the window's length.")
    out.append("")
    return out


def write_document(args, outline, workloads, densities):
    peak, bist = workloads
    out = []
    out += [f".. Generated by scripts/power_report.py from sign-off run {args.run}. Do not",
            "   edit it by hand. Regenerate it with make power-report.", ""]
    out += section("Ballina-MPC power integrity", "=")
    drop_limit = peak["report"]["drop"]["VDD"]["limit_pct"] * SCALE
    density_limit = densities[0]["nets"]["VDD"]["limit"]
    out += paragraph(
        f"Ballina-MPC's core grid is fed only at its five VDD and five VSS core pads. This page gives the grid's "
        f"static IR drop and supply current density from sign-off run {args.run}, on two workloads: the peak "
        f"workload, whose window is the stretch in which the lane, the model and trace macros and both links are "
        f"busy while the host reads the trace back, and the memory BIST workload, in which every macro runs "
        f"March C- at once. The grid must hold a static drop of at most {drop_limit:g}% per rail "
        f"and a current density of at most {density_limit}% of the technology LEF's DC limit, both at {SCALE} "
        f"times the workload's power.")
    out.append("")

    # Workloads
    out += section("Workloads")
    out += paragraph(
        "Sign-off computes the power of the final netlist over a window of the testbench run. The window, the "
        "power and the corner below are as sign-off reports them. The IR analysis leaves out the pads' own "
        "power, so it draws the total less the pad power.")
    out.append("")
    rows = []
    for workload in workloads:
        report = workload["report"]
        rows.append([workload["label"], report["workload"],
                     f"{report['from_ns']:,.0f} to {report['to_ns']:,.0f}", f"{report['workload_ns']:,.0f}",
                     f"{report['power_mw']:.2f}", f"{report['macro_power_mw']:.2f}", f"{report['pad_power_mw']:.2f}",
                     f"{workload['rails']['VDD']['log']['power_w'] * 1000.0:.1f}"])
    out += table(["workload", "run", "window (ns)", "length (ns)", "power (mW)", "macros (mW)", "pads (mW)",
                  "IR analysis (mW)"], rows)
    out.append("")
    corners = {(w["report"]["mode"], w["report"]["corner"]) for w in workloads}
    corner_text = "; ".join(f"mode {mode} at the corner {corner}" for mode, corner in sorted(corners))
    out += paragraph(f"Both workloads are analysed in {corner_text}.")
    out.append("")
    out += peak_window_section(peak)

    # Drop
    out += section("Static IR drop")
    out += paragraph(
        "The analysis is static and resistive, with ideal supplies at the pads. Every node's drop is then "
        f"proportional to the current drawn, so the drop at {SCALE} times the power is {SCALE} times the drop that "
        f"sign-off reports at the power. Sign-off holds the drop at the workload's own power to "
        f"{peak['report']['drop']['VDD']['limit_pct']:g}%, which is the same limit. The drop is given as a share "
        f"of the {peak['rails']['VDD']['log']['supply_v']:.2f} V supply. Dynamic drop is not analysed.")
    out.append("")
    rows = []
    for workload in workloads:
        for rail in RAILS:
            data = workload["rails"][rail]
            limit = workload["report"]["drop"][rail]["limit_pct"] * SCALE
            scaled = data["drop_pct"] * SCALE
            rows.append([workload["label"], rail, f"{data['drop_mv']:.2f} ({data['drop_pct']:.3f}%)",
                         f"{data['drop_mv'] * SCALE:.2f} ({scaled:.3f}%)", f"{limit:.2f}%",
                         "pass" if scaled <= limit else "FAIL"])
    out += table(["workload", "rail", f"drop, mV (share)", f"at {SCALE} times, mV (share)", "limit", "result"], rows)
    out.append("")
    out += paragraph(
        f"The core spans ({outline['x0']:.2f}, {outline['y0']:.2f}) to ({outline['x1']:.2f}, {outline['y1']:.2f}) um "
        f"in die coordinates, for a core size of {outline['core_size']} um. The notch takes the corner right of "
        f"x = {outline['notch_x0']:.2f} um and below y = {outline['notch_y1']:.2f} um, so the L's inner corner lies "
        f"at ({outline['notch_x0']:.2f}, {outline['notch_y1']:.2f}) um. A point counts as at the notch corner, or "
        f"along the notch's left or top edge, when it lies within {outline['near']:.0f} um (a tenth of the core "
        f"width) of it.")
    out.append("")
    rows = []
    for workload in workloads:
        for rail in RAILS:
            data = workload["rails"][rail]
            name, x, y, volts = data["worst"]
            ties = len(data["voltages"]["ties"])
            rows.append([workload["label"], rail, name, f"{x:.2f}, {y:.2f}", f"{volts:.6f}",
                         region(outline, x, y), str(ties)])
    out += table(["workload", "rail", "worst node (instance)", "x, y (um)", "voltage (V)", "where",
                  "nodes at that voltage"], rows)
    out.append("")
    out += paragraph(
        "The worst node is the one that sign-off names. Where several nodes share the worst voltage to the "
        "microvolt, the last column counts them.")
    out.append("")

    # Current density
    out += section("Current density")
    out += paragraph(
        f"The project's current density check judges every grid segment and via of sign-off's per-segment "
        f"currents at {SCALE} times the current, against the technology LEF's DCCURRENTDENSITY AVERAGE (mA per um "
        f"of width for wires, mA per cut for vias). The share below is the worst segment of each layer, and the "
        f"worst segment is that of the rail with the higher share.")
    out.append("")
    for workload, density in zip(workloads, densities):
        out += [f"The {workload['label']} workload, where the check's result is {density['verdict']}:", ""]
        rows = []
        groups = []
        for rail in RAILS:
            for group in density["nets"][rail]["layers"]:
                if group not in groups:
                    groups.append(group)
        for group in groups:
            shares = {rail: density["nets"][rail]["layers"].get(group) for rail in RAILS}
            present = [rail for rail in RAILS if shares[rail]]
            worst_rail = max(present, key=lambda rail: shares[rail]["share"])
            worst = shares[worst_rail]
            rows.append([group] + [f"{shares[rail]['share']:.1f}%" if shares[rail] else "none" for rail in RAILS]
                        + [f"{worst_rail}, {worst['what']}", f"{worst['x']:.2f}, {worst['y']:.2f}",
                           region(outline, worst["x"], worst["y"])])
        out += table(["layer", "VDD", "VSS", "worst segment", "x, y (um)", "where"], rows)
        out.append("")
        top = max(((rail, group, data) for rail in RAILS for group, data in density["nets"][rail]["layers"].items()),
                  key=lambda item: item[2]["share"])
        limit = density["nets"]["VDD"]["limit"]
        out += paragraph(
            f"The highest share is {top[2]['share']:.1f}% of the limit ({top[1]}, {top[0]}), against "
            f"{limit}% allowed.")
        out.append("")
    counts = []
    for workload, density in zip(workloads, densities):
        for rail in RAILS:
            taps, off_grid, pads, macros = density["nets"][rail]["counts"]
            counts.append([workload["label"], rail, f"{density['nets'][rail]['segments']:,}", f"{taps:,}",
                           f"{off_grid:,}", f"{pads:,}", f"{macros:,}"])
    out += paragraph(
        "The check judges a short segment from a rail to a cell's supply pin at the rail's width, and a segment "
        "that lies off the drawn grid at the layer's narrowest core wire or as a single cut, which can only raise "
        "its share. It does not judge the pad ring's own metal or the macros' own supply pins, which belong to "
        "their libraries.")
    out.append("")
    out += table(["workload", "rail", "segments", "pin taps", "off the grid", "pad ring", "macro pins"], counts)
    out.append("")

    # Basis
    out += section("What the figures rest on")
    version = peak["report"]["version"]
    out += paragraph(
        f"Every figure on this page comes from sign-off (version {version}) on one routed database, whose SHA-256 "
        f"begins {peak['report']['odb_sha256'][:12]}. Sign-off extracts the parasitics, takes the activity from the "
        f"testbench run on the final netlist, computes each instance's power, and then solves each rail's grid "
        f"with that power drawn at the cells' supply pins. The current density check reads the segment currents of "
        f"that solution on the same database.")
    out.append("")
    for workload in workloads:
        out += [f"Sign-off's notes on the {workload['label']} workload's power and IR checks:", ""]
        for note in workload["report"]["power_notes"] + workload["report"]["ir_notes"]:
            lines = paragraph(note[0].upper() + note[1:] + ".")
            out += [f"- {lines[0]}"] + [f"  {line}" for line in lines[1:]]
        out.append("")
    for workload in workloads:
        power = workload["power"]
        if power["no_liberty"]:
            said = "names these cells as having no Liberty model: " + ", ".join(sorted(set(power["no_liberty"])))
        else:
            said = "names no cell without a Liberty model"
        out += paragraph(
            f"Sign-off's power log for the {workload['label']} workload counts {power['pins']:,} annotated pins and "
            f"{said}. It says nothing else about the macros.")
        out.append("")
    out += paragraph(
        "The kit's SRAM macros have only abstract views, so their power comes from the Liberty models' per-access "
        "energies and is an estimate. Sign-off's power analysis runs at one corner, the typical, so the power, the "
        "drop and the current density are typical figures, and the parts of them that the macros draw are "
        "estimates. The macros draw the following power (mW), from sign-off's table of instances:")
    out.append("")
    names = sorted(set(peak["power"]["macros"]) | set(bist["power"]["macros"]))
    rows = []
    for name in names:
        cells = {workload["power"]["macros"].get(name, ("", None))[0] for workload in workloads} - {""}
        rows.append([name, ", ".join(sorted(cells))]
                    + [f"{workload['power']['macros'][name][1]:.3f}" if name in workload["power"]["macros"] else "none"
                       for workload in workloads])
    rows.append(["all macros", ""] + [f"{workload['report']['macro_power_mw']:.2f} of {workload['report']['power_mw']:.2f}"
                                      for workload in workloads])
    out += table(["instance", "macro", "peak", "BIST"], rows)
    out.append("")
    # Macros that draw under 1% of their BIST power in the peak window are
    # idle there, and the peak window then misses part of the workload that
    # the requirements name (every macro busy, the trace read back).
    idle = [name for name in names
            if name in peak["power"]["macros"] and name in bist["power"]["macros"]
            and peak["power"]["macros"][name][1] < 0.01 * bist["power"]["macros"][name][1]]
    if idle:
        out += paragraph(
            f"In the peak window {len(idle)} of the {len(names)} macros draw less than 1% of their BIST power "
            f"({', '.join(idle)}). The BIST workload, in which every macro runs at every cycle, bounds the macros' "
            "share of the current.")
        out.append("")

    # Sources
    out += section("Inputs")
    rows = [[workload["label"], shown(workload["folder"]), workload["report"]["name"], workload["report"]["workload"]]
            for workload in workloads]
    out += table(["workload", "sign-off folder", "configuration", "testbench run"], rows)
    out.append("")
    out += paragraph(
        f"The current density outputs are {shown(densities[0]['path'])} and {shown(densities[1]['path'])}. The "
        f"outline is taken from flow/outline.tcl at CORE_SIZE = {outline['core_size']}.")
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Write the power integrity page from sign-off's power and IR results.")
    parser.add_argument("--run", required=True, help="name of the sign-off run, printed in the page")
    parser.add_argument("--peak", required=True, help="sign-off folder of the peak workload")
    parser.add_argument("--bist", required=True, help="sign-off folder of the BIST workload")
    parser.add_argument("--peak-density", required=True, help="current density output of the peak workload")
    parser.add_argument("--bist-density", required=True, help="current density output of the BIST workload")
    parser.add_argument("--outline", default=str(ROOT / "flow/outline.tcl"))
    parser.add_argument("--config", default=str(ROOT / "flow/config.mk"), help="flow settings with CORE_SIZE")
    parser.add_argument("--out", default=str(ROOT / "doc/power_integrity.rst"))
    args = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z0-9_.-]+", args.run):
        parser.error(f"--run '{args.run}' is not a run name")

    try:
        outline = read_outline(Path(args.outline), Path(args.config))
        progress(f"core ({outline['x0']:.2f}, {outline['y0']:.2f}) to ({outline['x1']:.2f}, {outline['y1']:.2f}), "
                 f"notch corner ({outline['notch_x0']:.2f}, {outline['notch_y1']:.2f})")
        workloads = [read_workload("peak", args.peak), read_workload("BIST", args.bist)]
        if workloads[0]["report"]["odb_sha256"] != workloads[1]["report"]["odb_sha256"]:
            raise InputError(f"the two workloads were judged on different databases ({workloads[0]['report']['odb']} "
                             f"and {workloads[1]['report']['odb']}, by their SHA-256)")
        densities = [read_density(args.peak_density, workloads[0]), read_density(args.bist_density, workloads[1])]
        text = write_document(args, outline, workloads, densities)
    except (InputError, OSError) as error:
        print(f"power_report: FAIL {error}", file=sys.stderr)
        return 1

    # Replace the page only when it is whole
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".new")
    partial.write_text(text)
    partial.replace(out)
    progress(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
