#!/usr/bin/env python3
# =============================================================================
# mask_diff.py
# Layer-by-layer XOR of two releases' GDS
# =============================================================================
#
# The flattened geometry of the top cell is compared on every layer of
# either stream, so a change of hierarchy or of generated via cell names
# shows no difference. A metal-only release may change the metal and via
# layers of the kit's layer map alone. A difference on any other layer, or a
# standard cell or macro that is not placed exactly as in the base, fails.
#
#   mask_diff.py [--threads N] BASE.gds NEW.gds
#
# Exit status 0 only when every layer and every placement was compared and
# nothing but metal and via layers differs.

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
METAL_PURPOSES = ("drawing", "pin", "filler", "nofill", "text")
VIA_PURPOSES = ("drawing",)

TIME_LIMIT_S = 30 * 60
LISTED_PLACEMENTS = 10
ORIENTATIONS = ("R0", "R90", "R180", "R270", "M0", "M45", "M90", "M135")
DIGEST_MASK = (1 << 64) - 1


def fail(message):
    print(f"mask_diff: {message}")
    print("mask_diff: FAIL")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Kit layer map
# -----------------------------------------------------------------------------

def kit_layers():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    path = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer map {path}: {error}")

    names = {}
    metal = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if not name or not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        names[key] = name
        layer, _, purpose = name.partition(".")
        if layer in METALS and purpose in METAL_PURPOSES:
            metal[key] = "metal"
        elif layer in VIAS and purpose in VIA_PURPOSES:
            metal[key] = "via"

    missing = [layer for layer in METALS + VIAS if f"{layer}.drawing" not in names.values()]
    if missing:
        fail(f"the kit's layer map {path} lacks {', '.join(missing)}")
    return names, metal


# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------

def read_stream(path, role):
    if not os.path.isfile(path):
        fail(f"{role} GDS {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {role} GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{role} GDS {path} has {len(tops)} top cells, expected one")
    return layout


def stream_layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


# Shapes held in every cell of the hierarchy, to order the work
def hierarchical_shapes(layout, index):
    return sum(cell.shapes(index).size() for cell in layout.each_cell())


# -----------------------------------------------------------------------------
# Work in each process
# -----------------------------------------------------------------------------

# The streams are read once before the processes fork, and each process
# keeps one deep shape store for its layers.
STREAMS = {}
STORE = []


def start_worker():
    store = db.DeepShapeStore()
    store.threads = 1
    STORE.append(store)


def layer_region(role, key):
    layout = STREAMS[role]
    index = stream_layers(layout).get(key)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), STORE[0])


def text_keys(role, key):
    layout = STREAMS[role]
    index = stream_layers(layout).get(key)
    if index is None:
        return []
    texts = db.Texts(layout.top_cell().begin_shapes_rec(index))
    return [(text.string, text.x, text.y, text.trans.rot) for text in texts.each()]


def compare_layer(key):
    started = time.time()
    dbu = STREAMS["base"].dbu
    difference = layer_region("base", key) ^ layer_region("new", key)
    area = difference.area() * dbu * dbu
    polygons = difference.merged().count() if area > 0 else 0
    extent = difference.bbox().to_dtype(dbu) if area > 0 else None

    # Texts by an order-free digest first, counted one by one only on a
    # mismatch, since the macros alone hold millions of them.
    base_texts = text_keys("base", key)
    new_texts = text_keys("new", key)
    texts = 0
    base_digest = sum(hash(text) for text in base_texts) & DIGEST_MASK
    new_digest = sum(hash(text) for text in new_texts) & DIGEST_MASK
    if len(base_texts) != len(new_texts) or base_digest != new_digest:
        counted = collections.Counter(base_texts)
        counted.subtract(collections.Counter(new_texts))
        texts = sum(abs(count) for count in counted.values())

    return {"key": key, "area": area, "polygons": polygons, "texts": texts,
            "extent": extent, "seconds": time.time() - started}


def base_cells(layout, metal):
    base_indexes = [index for key, index in stream_layers(layout).items() if key not in metal]
    own = set()
    below = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(not cell.shapes(index).is_empty() for index in base_indexes):
            own.add(cell_index)
        if any(child in own or child in below for child in cell.each_child_cell()):
            below.add(cell_index)
    return own, below


# A cell is compared as one placement when both streams hold a cell of
# that name, or when it holds base-layer shapes itself. A grouping cell
# that one stream alone holds is opened, so that its cells count at their
# places in the top cell.
def placed_cells(role, metal, shared):
    layout = STREAMS[role]
    own, below = base_cells(layout, metal)
    placements = collections.Counter()
    pending = [(layout.top_cell(), db.ICplxTrans())]
    while pending:
        parent, parent_trans = pending.pop()
        for instance in parent.each_inst():
            cell = instance.cell
            if instance.cell_index not in own and instance.cell_index not in below:
                continue
            opened = cell.name not in shared and instance.cell_index not in own
            for trans in instance.cell_inst.each_cplx_trans():
                trans = parent_trans * trans
                if opened:
                    pending.append((cell, trans))
                else:
                    placements[(cell.name, trans.rot(), trans.mag, trans.disp.x, trans.disp.y)] += 1
    return placements


# The XOR already shows a moved cell on its base layers. The placements
# name the instance, and they also catch a cell exchanged for one with the
# same base layers, which no layer comparison can see.
def compare_placements(metal):
    started = time.time()
    names = [{cell.name for cell in STREAMS[role].each_cell()} for role in ("base", "new")]
    shared = names[0] & names[1]
    base = placed_cells("base", metal, shared)
    new = placed_cells("new", metal, shared)
    return {"key": None, "base": base, "new": new,
            "base_only": base - new, "new_only": new - base,
            "seconds": time.time() - started}


def run_task(task):
    kind, argument = task
    if kind == "layer":
        return compare_layer(argument)
    return compare_placements(argument)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def describe(placement, dbu):
    name, rotation, magnification, x, y = placement
    text = f"{name} {ORIENTATIONS[rotation]} at ({x * dbu:.3f}, {y * dbu:.3f}) um"
    if abs(magnification - 1.0) > 1e-9:
        text += f" magnified {magnification:g}"
    return text


def layer_label(key, names):
    return f"{names.get(key, 'unnamed')} ({key[0]}/{key[1]})"


def main():
    parser = argparse.ArgumentParser(prog="mask_diff.py")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("base")
    parser.add_argument("new")
    arguments = parser.parse_args()
    if arguments.threads < 1:
        fail("--threads must be at least 1")

    started = time.time()
    names, metal = kit_layers()
    STREAMS["base"] = read_stream(arguments.base, "base")
    STREAMS["new"] = read_stream(arguments.new, "new")
    base = STREAMS["base"]
    new = STREAMS["new"]
    print(f"mask_diff: base {arguments.base}, top cell {base.top_cell().name}")
    print(f"mask_diff: new  {arguments.new}, top cell {new.top_cell().name}")

    if base.top_cell().name != new.top_cell().name:
        fail("the top cells differ in name")
    if abs(base.dbu - new.dbu) > 1e-12:
        fail(f"the database units differ ({base.dbu} and {new.dbu} um)")

    # Work list, largest layers first
    base_layers = stream_layers(base)
    new_layers = stream_layers(new)
    keys = sorted(set(base_layers) | set(new_layers))
    if not any(key not in metal and not base.top_cell().begin_shapes_rec(index).at_end()
               for key, index in base_layers.items()):
        fail(f"base GDS {arguments.base} holds no shape below Metal1")

    def cost(key):
        return sum(hierarchical_shapes(layout, layers[key])
                   for layout, layers in ((base, base_layers), (new, new_layers)) if key in layers)

    tasks = [("placements", metal)] + [("layer", key) for key in sorted(keys, key=cost, reverse=True)]

    # Compare in parallel
    context = multiprocessing.get_context("fork")
    pool = context.Pool(arguments.threads, initializer=start_worker)
    try:
        results = pool.map_async(run_task, tasks, chunksize=1).get(TIME_LIMIT_S)
    except multiprocessing.TimeoutError:
        pool.terminate()
        fail(f"the comparison ran past {TIME_LIMIT_S} s")
    except Exception as error:
        pool.terminate()
        fail(f"the comparison stopped: {type(error).__name__}: {error}")
    pool.close()
    pool.join()

    layer_results = {result["key"]: result for result in results if result["key"] is not None}
    placement = next(result for result in results if result["key"] is None)
    missing = [key for key in keys if key not in layer_results]
    if missing:
        fail(f"no result for {', '.join(layer_label(key, names) for key in missing)}")

    # Layers
    differing = [layer_results[key] for key in keys
                 if layer_results[key]["area"] > 0 or layer_results[key]["texts"] > 0]
    print(f"mask_diff: {len(keys)} layers compared, {len(differing)} differ")
    if differing:
        print(f"{'layer':<9} {'name':<20} {'class':<6} {'xor_um2':>12} {'polygons':>9} {'texts':>6}  extent_um")
        for result in differing:
            key = result["key"]
            extent = result["extent"]
            where = "-" if extent is None else \
                f"({extent.left:.3f}, {extent.bottom:.3f}) to ({extent.right:.3f}, {extent.top:.3f})"
            print(f"{f'{key[0]}/{key[1]}':<9} {names.get(key, 'unnamed'):<20} "
                  f"{metal.get(key, 'base'):<6} {result['area']:>12.4f} {result['polygons']:>9} "
                  f"{result['texts']:>6}  {where}")

    # Placements
    base_only = placement["base_only"]
    new_only = placement["new_only"]
    moved = sum(base_only.values()) + sum(new_only.values())
    print(f"mask_diff: placed cells: {sum(placement['base'].values())} in base, "
          f"{sum(placement['new'].values())} in new, {sum(base_only.values())} only in base, "
          f"{sum(new_only.values())} only in new")
    for role, only in (("base", base_only), ("new", new_only)):
        for entry in sorted(only.elements())[:LISTED_PLACEMENTS]:
            print(f"mask_diff: only in {role}: {describe(entry, base.dbu)}")
        if sum(only.values()) > LISTED_PLACEMENTS:
            print(f"mask_diff: only in {role}: {sum(only.values()) - LISTED_PLACEMENTS} more")
    if not placement["base"]:
        fail("base GDS holds no placed cell")

    # Verdict
    elapsed = time.time() - started
    slowest = max(results, key=lambda result: result["seconds"])
    print(f"mask_diff: {elapsed:.1f} s on {arguments.threads} processes, longest task "
          f"{slowest['seconds']:.1f} s ({'placements' if slowest['key'] is None else layer_label(slowest['key'], names)})")
    changed = [layer_label(result["key"], names) for result in differing]
    outside = [layer_label(result["key"], names) for result in differing if result["key"] not in metal]
    print(f"mask_diff: changed layers: {', '.join(changed) if changed else 'none'}")
    if outside or moved:
        if outside:
            print(f"mask_diff: {len(outside)} {'layer' if len(outside) == 1 else 'layers'} outside the "
                  f"metal and via masks differ: {', '.join(outside)}")
        if moved:
            print(f"mask_diff: {moved} {'placement' if moved == 1 else 'placements'} differ")
        print("mask_diff: FAIL")
        return 1
    print("mask_diff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
