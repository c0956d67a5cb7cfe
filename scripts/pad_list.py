#!/usr/bin/env python3
# Pad list of the chip

import math
import os
import re
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIDES = ("left", "top", "right", "bottom")
SUPPLY_NAME = re.compile(r"^pad_(iovdd|iovss|vdd|vss)_(left|top|right|bottom)_(\d+)$")


def fail(messages):
    for message in messages:
        print(f"pad_list: {message}", file=sys.stderr)
    sys.exit(1)


def core_size():
    # Take CORE_SIZE from the environment, as make does, or from the flow
    if os.environ.get("CORE_SIZE"):
        return os.environ["CORE_SIZE"]
    text = (ROOT / "flow/config.mk").read_text()
    found = re.search(r"^export\s+CORE_SIZE\s*\??=\s*(\S+)", text, re.M)
    if not found:
        fail(["no CORE_SIZE in the flow settings"])
    return found.group(1)


# Read the outline and the pad ring's slot table through Tcl
# The slot table is taken as a list from its set command, never evaluated.
OUTLINE_READER = r"""
source $root/flow/outline.tcl
foreach name {die_size pad_pitch pad_width pad_length seal_offset bond_size
              ring_depth slots core_x0 core_y0 core_x1 core_y1 notch_x0 notch_y1} {
  puts "outline $name [set $name]"
}
set ring [open $root/flow/pad_ring.tcl]
set command ""
foreach line [split [read $ring] "\n"] {
  if {$command eq "" && ![string match "set signal_slots *" $line]} {
    continue
  }
  append command $line "\n"
  if {[info complete $command]} {
    break
  }
}
close $ring
if {[llength $command] != 3} {
  puts stderr "no signal_slots table in the pad ring script"
  exit 1
}
dict for {side entries} [lindex $command 2] {
  foreach {slot name} $entries {
    puts "slot $side $slot $name"
  }
}
"""


def read_ring(size):
    environment = dict(os.environ, CORE_SIZE=size)
    run = subprocess.run(["tclsh"], input=f"set root {{{ROOT}}}\n" + OUTLINE_READER,
                         capture_output=True, text=True, env=environment)
    if run.returncode != 0:
        fail(["reading the outline failed: " + run.stderr.strip()])
    outline = {}
    slots = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if words[0] == "outline":
            outline[words[1]] = float(words[2])
        elif words[0] == "slot":
            slots[(words[1], int(words[2]))] = words[3]
    outline["slots"] = int(outline["slots"])
    return outline, slots


def read_pads():
    # Pad instances, their cells and board nets, from the chip's RTL
    text = (ROOT / "rtl/ballina_chip.sv").read_text()
    header = text[:text.index(");")]
    directions = {}
    for found in re.finditer(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header, re.M):
        kind, high, low, port = found.groups()
        direction = "in" if kind == "input" else "out"
        if high is None:
            directions[port] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                directions[f"{port}[{bit}]"] = direction
    pads = {}
    for found in re.finditer(r"^\s*(sg13g2_IOPad\w+)\s+(pad_\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = found.groups()
        supply = SUPPLY_NAME.match(name)
        pin = re.search(r"\.pad\s*\(\s*([\w\[\]]+)\s*\)", body)
        if supply:
            pads[name] = {"cell": cell, "net": supply.group(1).upper(), "direction": ""}
        elif pin:
            net = pin.group(1)
            pads[name] = {"cell": cell, "net": net, "direction": directions.get(net, "")}
        else:
            fail([f"pad {name} has no board net"])
    return pads


def read_interface():
    # Slot table and port directions of the interface specification
    text = (ROOT / "doc/interface.rst").read_text()
    table = re.search(r"\nPads\n-+\n.*?\n=+ +=+\nSide +Slots\n=+ +=+\n(.*?)\n=+ +=+\n", text, re.S)
    if not table:
        fail(["no pad table in the interface specification"])
    expected = {}
    errors = []
    side = None
    for line in table.group(1).splitlines():
        first = re.match(r"^(\w+)\s+(.*)$", line)
        if first:
            side, rest = first.groups()
        else:
            rest = line.strip()
        for entry in (part.strip() for part in rest.split(",")):
            if not entry:
                continue
            span = re.match(r"^(\d+)(?:-(\d+))? (.+)$", entry)
            if not span:
                errors.append(f"unread pad table entry '{entry}'")
                continue
            first_slot = int(span.group(1))
            last_slot = int(span.group(2) or first_slot)
            what = span.group(3)
            bus = re.match(r"^(\w+)\[(\d+)\.\.(\d+)\]$", what)
            for offset, slot in enumerate(range(first_slot, last_slot + 1)):
                if what in ("reserved", "empty"):
                    expected[(side, slot)] = (what, None)
                elif what in ("VDD", "VSS", "IOVDD", "IOVSS"):
                    expected[(side, slot)] = ("supply", what)
                elif bus:
                    expected[(side, slot)] = ("signal", f"{bus.group(1)}[{int(bus.group(2)) + offset}]")
                elif re.match(r"^\w+(\[\d+\])?$", what) and first_slot == last_slot:
                    expected[(side, slot)] = ("signal", what)
                else:
                    errors.append(f"unread pad table entry '{entry}'")
    ports = {}
    for found in re.finditer(r"^(\w+)\s+(in|out)\s+(\d+)\s", text, re.M):
        port, direction, width = found.groups()
        if int(width) == 1:
            ports[port] = direction
        else:
            for bit in range(int(width)):
                ports[f"{port}[{bit}]"] = direction
    if errors:
        fail(errors)
    return expected, ports


def instance_for(net):
    return "pad_" + re.sub(r"\[(\d+)\]$", r"_\1", net)


def glob_match(pattern, name):
    # SDC and sign-off patterns: * and ? are wild, brackets are literal
    regex = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(regex, name) is not None


def sdc_loads(paths, ports):
    # Apply every set_load of a mode's constraints in order
    loads = {}
    for path in paths:
        text = (ROOT / path).read_text().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            if not line.startswith("set_load"):
                continue
            found = re.match(r"^set_load\s+(?:-\w+\s+)*([0-9.eE+-]+)\s+\[(all_outputs|all_inputs|get_ports)\s*\{?([^}\]]*)\}?\]$", line)
            if not found:
                fail([f"unread set_load in {path}: {line}"])
            value, command, patterns = found.groups()
            for port, direction in ports.items():
                if command == "all_outputs" and direction != "out":
                    continue
                if command == "all_inputs" and direction != "in":
                    continue
                if command == "get_ports" and not any(glob_match(pattern, port) for pattern in patterns.split()):
                    continue
                loads[port] = float(value)
    return loads


def driving_cell(paths):
    for path in paths:
        found = re.search(r"^set_driving_cell\s+-lib_cell\s+(\S+).*\[all_inputs\]", (ROOT / path).read_text(), re.M)
        if found:
            return found.group(1)
    return None


def board_loads(ports):
    # Loads by mode from the constraints and from sign-off's port limits
    configuration = tomllib.loads((ROOT / "signoff/ballina.toml").read_text())
    entries = []
    for include in ([configuration["include"]] if isinstance(configuration.get("include"), str)
                    else configuration.get("include", [])):
        entries += tomllib.loads((ROOT / include).read_text()).get("timing", {}).get("port", [])
    entries += configuration.get("timing", {}).get("port", [])
    modes = configuration.get("mode", [])
    if not modes:
        fail(["no timing modes in the sign-off configuration"])
    by_mode = {mode["name"]: sdc_loads(mode["sdc"], ports) for mode in modes}
    driver = driving_cell(modes[0]["sdc"])
    loads = {}
    for port, direction in ports.items():
        if direction != "out":
            continue
        groups = {}
        for mode in modes:
            limit = None
            for entry in entries:
                if "load_ff" in entry and glob_match(entry["name"], port) \
                        and mode["name"] in entry.get("modes", [mode["name"]]):
                    limit = entry["load_ff"] / 1000.0
                    break
            groups.setdefault((by_mode[mode["name"]].get(port), limit), []).append(mode["name"])
        parts = []
        for (sdc, limit), names in groups.items():
            if sdc == limit:
                text = f"{sdc:g} pF"
            else:
                text = "SDC " + (f"{sdc:g} pF" if sdc is not None else "none") + \
                       ", limit " + (f"{limit:g} pF" if limit is not None else "none")
            if len(groups) > 1:
                text += " (" + ", ".join(names) + ")"
            parts.append(text)
        loads[port] = "; ".join(parts)
    return loads, driver


def slot_centre(outline, side, slot):
    # Place the pad as the pad ring does, rounded to 1 um along its edge
    width = outline["pad_width"]
    start = math.floor(outline["ring_depth"] + (slot + 0.5) * outline["pad_pitch"] - width / 2 + 0.5)
    along = start + width / 2
    across = outline["seal_offset"] + outline["bond_size"] + outline["pad_length"] / 2
    die = outline["die_size"]
    return {
        "left": (across, along),
        "right": (die - across, along),
        "bottom": (along, across),
        "top": (along, die - across),
    }[side]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(border)
    return "\n".join(lines)


def main():
    size = core_size()
    outline, signal_slots = read_ring(size)
    pads = read_pads()
    expected, interface_ports = read_interface()
    slot_count = outline["slots"]
    errors = []

    # Join the pad ring's slots with the RTL's supply pads
    ring = {}
    for (side, slot), name in signal_slots.items():
        ring[(side, slot)] = name
    for name in pads:
        supply = SUPPLY_NAME.match(name)
        if supply:
            key = (supply.group(2), int(supply.group(3)))
            if key in ring:
                errors.append(f"{name} and {ring[key]} share {key[0]} slot {key[1]}")
            ring[key] = name
    for name in sorted(set(pads) - set(ring.values())):
        errors.append(f"pad {name} has no slot in the pad ring")
    for (side, slot), name in sorted(ring.items()):
        if name not in pads:
            errors.append(f"{side} slot {slot} names {name}, which the RTL does not instantiate")
        if side not in SIDES or not 0 <= slot < slot_count:
            errors.append(f"{name} is on {side} slot {slot}, outside the ring")

    # Hold the ring to the interface specification's table
    for side in SIDES:
        for slot in range(slot_count):
            kind, net = expected.get((side, slot), (None, None))
            name = ring.get((side, slot))
            if kind is None:
                errors.append(f"{side} slot {slot} is missing from the interface's pad table")
            elif kind in ("reserved", "empty"):
                if name:
                    errors.append(f"{side} slot {slot} is {kind} in the interface but holds {name}")
            elif name is None:
                errors.append(f"{side} slot {slot} holds {net} in the interface but no pad in the ring")
            elif pads.get(name, {}).get("net") != net:
                errors.append(f"{side} slot {slot} holds {net} in the interface but {name} in the ring")
            elif kind == "signal" and name != instance_for(net):
                errors.append(f"{name} carries {net}, so it should be named {instance_for(net)}")
    for name, pad in pads.items():
        if SUPPLY_NAME.match(name) and not pad["cell"].lower().endswith("pad" + pad["net"].lower()):
            errors.append(f"{name} is a {pad['cell']}, not a {pad['net']} pad")
        if not SUPPLY_NAME.match(name) and not pad["direction"]:
            errors.append(f"{name} carries {pad['net']}, which is not a port of the chip")
        if pad["direction"] and interface_ports.get(pad["net"]) != pad["direction"]:
            errors.append(f"{pad['net']} is {pad['direction']} in the RTL, "
                          f"{interface_ports.get(pad['net'], 'absent')} in the interface")
    if errors:
        fail(errors)

    # Build the rows, going round the ring
    ports = {pad["net"]: pad["direction"] for pad in pads.values() if pad["direction"]}
    loads, driver = board_loads(ports)
    rows = []
    counts = {}
    for side in SIDES:
        for slot in range(slot_count):
            x, y = slot_centre(outline, side, slot)
            kind, _ = expected[(side, slot)]
            name = ring.get((side, slot))
            if name is None:
                use = kind
                row = ["", "I/O filler", "", "", "", ""]
            else:
                pad = pads[name]
                if pad["direction"]:
                    use = "signal"
                else:
                    use = "I/O supply" if pad["net"].startswith("IO") else "core supply"
                drive = re.search(r"(\d+)mA$", pad["cell"])
                drive = f"{drive.group(1)} mA" if drive and pad["direction"] == "out" else ""
                row = [name, pad["cell"], pad["net"], pad["direction"], drive, loads.get(pad["net"], "")]
            counts[use] = counts.get(use, 0) + 1
            rows.append([side, str(slot), f"{x:.1f}", f"{y:.1f}", use] + row)
    header = ["Side", "Slot", "X (um)", "Y (um)", "Use", "Instance", "Cell", "Net", "Direction",
              "Drive", "Board load"]

    # Write the document
    die = outline["die_size"]
    bond_line = outline["seal_offset"] + outline["bond_size"] / 2
    pad_line = outline["seal_offset"] + outline["bond_size"] + outline["pad_length"] / 2
    unused = counts.get("reserved", 0) + counts.get("empty", 0)
    paragraphs = [
        f"The die of Ballina-MPC is {die:,.0f} um square, sized for a core bounding square of "
        f"{float(size):,.0f} um, and carries {slot_count} pad slots on each side at a pitch of "
        f"{outline['pad_pitch']:.2f} um. The ring holds {counts.get('signal', 0)} signal pads, "
        f"{counts.get('core supply', 0)} core supply pads and {counts.get('I/O supply', 0)} I/O "
        f"supply pads. The other {unused} slots hold I/O filler only, so that the ring's supply "
        f"rails continue past them. Of these, {counts.get('reserved', 0)} beside the analog front "
        f"end's notch are reserved and {counts.get('empty', 0)} are empty.",
        "Slots are numbered from 0 on each side, left to right on the top and bottom edges and "
        "bottom to top on the left and right edges, as in *Ballina-MPC interface*, Pads. X and Y "
        "give the centre of the pad cell in die coordinates, with the origin at the lower-left "
        f"corner of the die. Every pad cell is {outline['pad_width']:.0f} um wide and "
        f"{outline['pad_length']:.0f} um deep, so its centre lies {pad_line:.0f} um in from the "
        f"die edge. Its {outline['bond_size']:.0f} um bond pad has the same position along the "
        f"edge, with its centre {bond_line:.0f} um in from the die edge. Reserved and empty rows give the "
        "centre of the slot.",
        "Drive is the rated output current of the pad cell. Board load is the capacitance that "
        "the timing constraints put on the output (set_load) and that sign-off's port limits ask "
        "for, in every timing mode. Where the two differ, both are given."
        + (f" The board is modelled as driving every input, clocks included, like a "
           f"``{driver}`` cell." if driver else ""),
    ]
    print(".. Generated by scripts/pad_list.py from the pad ring's slot table, the")
    print("   outline and the constraints. Do not edit it by hand. Regenerate it with")
    print("   python3 scripts/pad_list.py > doc/pads.rst")
    print()
    print("Ballina-MPC pad list")
    print("====================")
    print()
    for paragraph in paragraphs:
        print(textwrap.fill(paragraph, width=78, break_on_hyphens=False))
        print()
    print(table(header, rows))


if __name__ == "__main__":
    main()
