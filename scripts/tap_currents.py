#!/usr/bin/env python3
# =============================================================================
# tap_currents.py
# Current through each supply tap, from the own IR check's solution
# =============================================================================
#
# Usage: tap_currents.py LEF IR_DIR
#
# LEF is the block's abstract (make views), whose VDD and VSS pins are the
# taps; IR_DIR holds VDD.current.csv and VSS.current.csv that make ir-check
# writes (current in amperes of each grid segment between two nodes), and its
# load.txt, which names the case, the load and the extracted parasitics of
# the instance powers. A tap's
# current is the sum over the segments that cross its pin's outline, one end
# inside and one outside. The solution gives magnitudes only, so current
# that passes through an outline is counted twice: each figure is an upper
# bound, and the rail's sum is printed beside the load for comparison.
#
# It exits with 1 where the abstract has no tap of a rail, a file is
# missing, the load names no parasitics or a tap has no segment crossing its
# outline.

import csv
import re
import sys

SUPPLY = 1.2


def fail(message):
    print(f"tap_currents: {message}")
    sys.exit(1)


def lef_taps(path):
    taps = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            match = re.match(r"^  PIN (\S+)$", line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"^  END ", line):
                pin = None
                continue
            match = re.match(r"^\s+LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match and pin in ("VDD", "VSS") and layer == "TopMetal1":
                taps.setdefault(pin, []).append(tuple(float(v) for v in match.groups()))
    return taps


def solution_load(ir_dir):
    load = {}
    try:
        with open(f"{ir_dir}/load.txt") as record:
            for line in record:
                key, _, value = line.rstrip("\n").partition("\t")
                load[key] = value
    except OSError as error:
        fail(f"cannot read {ir_dir}/load.txt: {error}")
    for key in ("case", "load_mw", "parasitics"):
        if not load.get(key):
            fail(f"{ir_dir}/load.txt has no {key}")
    try:
        load["load_mw"] = float(load["load_mw"])
    except ValueError:
        fail(f"{ir_dir}/load.txt gives the load as {load['load_mw']}")
    return load


def main():
    if len(sys.argv) != 3:
        fail("usage: tap_currents.py LEF IR_DIR")
    lef, ir_dir = sys.argv[1:]
    load = solution_load(ir_dir)
    print(f"tap_currents: {load['case']} case, {load['load_mw']:.2f} mW, "
          f"extracted parasitics {load['parasitics']}")
    try:
        taps = lef_taps(lef)
    except OSError as error:
        fail(f"cannot read {lef}: {error}")
    for net in ("VDD", "VSS"):
        boxes = sorted(taps.get(net, []), key=lambda box: box[1])
        if not boxes:
            fail(f"{lef} has no TopMetal1 tap of {net}")
        segments = []
        try:
            with open(f"{ir_dir}/{net}.current.csv") as table:
                rows = csv.reader(table)
                next(rows)
                for row in rows:
                    segments.append((float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])))
        except (OSError, StopIteration, IndexError, ValueError) as error:
            fail(f"cannot read {ir_dir}/{net}.current.csv: {error}")
        total = 0.0
        for x0, y0, x1, y1 in boxes:
            def inside(x, y):
                return x0 <= x <= x1 and y0 <= y <= y1
            crossing = [s for s in segments if inside(s[0], s[1]) != inside(s[2], s[3])]
            if not crossing:
                fail(f"no segment crosses the {net} tap at y {y0:.2f} to {y1:.2f} um")
            current = sum(s[4] for s in crossing) * 1e3
            total += current
            print(f"tap_currents: {net} tap x {x0:8.2f} to {x1:8.2f} y {y0:8.2f} to {y1:8.2f} um "
                  f"{current:7.2f} mA over {len(crossing)} segments")
        print(f"tap_currents: {net} sum of the taps {total:.2f} mA, load {load['load_mw'] / SUPPLY:.2f} mA")


if __name__ == "__main__":
    main()
