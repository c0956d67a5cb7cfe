"""Fit per-layer wire capacitance to an extraction of a routed layout.

Run under OpenROAD's Python (openroad -python -no_init scripts/fit_layer_rc.py
ODB SPEF SCALE). For each signal net of the routed database longer than
20 um, the routed length on each of Metal2 to Metal5 is summed from its wire
paths; the net's total capacitance is read from the SPEF's D_NET line. A
least-squares fit without intercept gives each layer's capacitance per um,
divided by SCALE (the corner scale that the extraction was written with, 1.12
for the ECO stage's slow extraction) to give the nominal figure. It prints
the fit as set_layer_rc figures for flow/layer_rc.tcl, with the fit's
relative error. It fails when the extraction does not cover the database's
nets or the fit is not well conditioned.
"""
import re
import sys

import numpy as np
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MIN_LENGTH_UM = 20.0
MIN_NETS = 1000


def fail(message):
    print(f"fit_layer_rc: FAIL {message}")
    sys.exit(1)


def routed_lengths(odb_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    if chip is None:
        fail(f"{odb_path} holds no design")
    lengths = {}
    for net in chip.getBlock().getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        per_layer = dict.fromkeys(LAYERS, 0.0)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                if layer in per_layer:
                    # A segment's length is its long side less its width.
                    dx, dy = shape.getDX(), shape.getDY()
                    per_layer[layer] += (max(dx, dy) - min(dx, dy)) / 1000.0
        lengths[net.getName().replace("\\", "")] = per_layer
    return lengths


def spef_capacitances(spef_path):
    names = {}
    caps = {}
    unit = None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:3]
            elif re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    fail(f"unparsed line in {spef_path}: {line.strip()}")
                caps[names.get(fields[1], fields[1])] = float(fields[2])
    if unit != ["1", "PF"]:
        fail(f"{spef_path} has C_UNIT {unit}, expected 1 PF")
    return caps


def main():
    if len(sys.argv) != 4:
        fail("usage: fit_layer_rc.py ODB SPEF SCALE")
    odb_path, spef_path, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
    lengths = routed_lengths(odb_path)
    caps = spef_capacitances(spef_path)
    missing = [name for name in lengths if name not in caps]
    if missing:
        fail(f"{len(missing)} routed nets have no D_NET in {spef_path}, e.g. {missing[0]}")
    rows = [(name, per_layer) for name, per_layer in lengths.items()
            if sum(per_layer.values()) > MIN_LENGTH_UM]
    if len(rows) < MIN_NETS:
        fail(f"only {len(rows)} nets longer than {MIN_LENGTH_UM} um")
    x = np.array([[per_layer[layer] for layer in LAYERS] for _, per_layer in rows])
    y = np.array([caps[name] for name, _ in rows])
    if np.linalg.matrix_rank(x) < len(LAYERS):
        fail("the routed lengths do not span every layer")
    fit = np.linalg.lstsq(x, y, rcond=None)[0]
    if (fit <= 0).any():
        fail(f"a fitted capacitance is not positive: {fit}")
    error = np.abs(x @ fit - y).sum() / y.sum()
    print(f"fit_layer_rc: {len(rows)} nets longer than {MIN_LENGTH_UM:g} um, "
          f"{len(lengths)} routed nets, scale {scale:g}, "
          f"mean absolute error {100 * error:.1f}% of the capacitance")
    for layer, value in zip(LAYERS, fit):
        print(f"  {layer} {value / scale:.3e}")


main()
