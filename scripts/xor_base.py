#!/usr/bin/env python3
"""XOR of every ASAP7 layer below M1 between revision A and revision B of a layout."""

# Run as: $PYTHON_EXE scripts/xor_base.py A.gds B.gds TOP [--threads N] [--flat]
# or as:  klayout -b -r scripts/xor_base.py -rd gds_a=A.gds -rd gds_b=B.gds -rd top=TOP [-rd threads=N] [-rd flat=1]
# Exit code 0 when every base layer matches, 1 on a difference, 2 when the check cannot run.

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

if "pya" in sys.modules:
    import pya as db
else:
    import klayout.db as db

# Layers below M1, by the names of the kit's layer properties. V0 is the cut
# from LIG and LISD up to M1, so it is a base layer. 29 is the V0 label layer
# of the kit's LEF/DEF layer map.
BASE_LAYERS = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active",
    12: "Nselect", 13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 29: "V0.LABEL", 88: "SDT",
    97: "SLVT", 98: "LVT", 99: "SRAMDRC", 110: "SRAMVT",
}

# Cell boundaries and the die area are no mask layers, but a metal-only
# revision keeps every placement and the die, so they are compared as well
OUTLINE_LAYERS = {100: "BOUNDARY", 101: "TEXT", 235: "Die Area"}

METAL_LAYERS = {
    19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
    55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9",
}

COMPARED_LAYERS = {**BASE_LAYERS, **OUTLINE_LAYERS}


class CheckError(Exception):
    pass


def kit_layer_file():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyp")


def check_kit_layers(path):
    """Every layer of the kit's layer properties must be in the tables above, under its kit name."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer properties {path}: {error}")

    known = {**COMPARED_LAYERS, **METAL_LAYERS}
    problems = []
    entries = 0
    for entry in tree.iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        if not source:
            continue
        entries += 1
        layer = int(source.group(1))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
        if layer not in known:
            problems.append(f"{source.group(1)}/{source.group(2)} ({name or 'no name'}) is in no table")
        elif name and name != known[layer] and not name.startswith(known[layer] + " "):
            problems.append(f"{source.group(1)}/{source.group(2)} is {name!r} in the kit, {known[layer]!r} here")
    if not entries:
        raise CheckError(f"{path} lists no layers")
    if problems:
        raise CheckError(f"the kit's layer properties {path} disagree with the layer tables: " + "; ".join(problems))


def load(path, top_name, side):
    if not path:
        raise CheckError(f"no GDS given for revision {side}")
    if not os.path.isfile(path):
        raise CheckError(f"revision {side} GDS {path} does not exist")
    if not top_name:
        raise CheckError("no top cell given")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    return layout, top


def sort_layers(layout, path):
    """The compared layers of a file by (layer, datatype), and its metal layers."""
    compared, metal, unknown = {}, [], []
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if info.layer in COMPARED_LAYERS:
            compared[(info.layer, info.datatype)] = index
        elif info.layer in METAL_LAYERS:
            metal.append((info.layer, info.datatype))
        else:
            unknown.append(str(info))
    if unknown:
        raise CheckError(f"{path} has layers that are neither below M1 nor M1 and above: {', '.join(unknown)}")
    return compared, metal


def placements(layout, top):
    """How often each cell is placed in the flat view of the top cell."""
    called = set(top.called_cells()) | {top.cell_index()}
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if index not in called or not counts[index]:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def flat_count(layout, counts, layer):
    """Flat shape and text count of one layer under the top cell, and the strings of its texts."""
    shapes = texts = 0
    strings = set()
    if layer is None:
        return shapes, texts, strings
    for index, factor in counts.items():
        cell_shapes = layout.cell(index).shapes(layer)
        if cell_shapes.is_empty():
            continue
        cell_texts = 0
        for text in cell_shapes.each(db.Shapes.STexts):
            strings.add(text.text_string)
            cell_texts += 1
        shapes += factor * (cell_shapes.size() - cell_texts)
        texts += factor * cell_texts
    return shapes, texts, strings


def text_xor(tops, layers, strings, store):
    """XOR of one-unit boxes around the texts, string by string, with the strings that differ."""
    differences = {}
    if not strings:
        return differences
    if store is None:
        texts = [db.Texts(top.begin_shapes_rec(layer)) for top, layer in zip(tops, layers)]
    else:
        texts = [db.Texts(top.begin_shapes_rec(layer), store) for top, layer in zip(tops, layers)]
    for string in sorted(strings):
        markers = [side.with_text(string, False).polygons(1) for side in texts]
        difference = markers[0] ^ markers[1]
        if not difference.is_empty():
            differences[string] = difference
    return differences


def abstract_placements(layout, top):
    """Flat placements of the cells that have no layout in the GDS (macro abstracts)."""
    abstracts = [cell.cell_index() for cell in layout.each_cell() if cell.is_empty()]
    found = collections.Counter()
    if not abstracts:
        return found
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = abstracts
    while not iterator.at_end():
        transform = iterator.dtrans() * iterator.inst_dtrans()
        found[(iterator.inst_cell().name, str(transform))] += 1
        iterator.next()
    return found


def xor_deep(pairs, tops, store):
    results = []
    for layer_a, layer_b in pairs:
        region_a = db.Region(tops[0].begin_shapes_rec(layer_a), store)
        region_b = db.Region(tops[1].begin_shapes_rec(layer_b), store)
        results.append(region_a ^ region_b)
    return results


def xor_tiled(pairs, tops, dbu, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    results = []
    script = []
    for number, (layer_a, layer_b) in enumerate(pairs):
        difference = db.Region()
        processor.input(f"a{number}", tops[0].begin_shapes_rec(layer_a))
        processor.input(f"b{number}", tops[1].begin_shapes_rec(layer_b))
        processor.output(f"xor{number}", difference)
        script.append(f"_output(xor{number}, a{number} ^ b{number})")
        results.append(difference)
    processor.queue("; ".join(script))
    processor.execute("base layer XOR")
    # Shapes that cross a tile come out cut at its edges
    return [difference.merged() for difference in results]


def examples(difference, tops, layers, dbu, limit):
    """The first few XOR shapes, each with the side that has it."""
    found = []
    for polygon in difference.each():
        piece = db.Region(polygon)
        sides = ""
        for side, top, layer in zip("AB", tops, layers):
            near = db.Region(top.begin_shapes_rec_touching(layer, polygon.bbox()))
            if not (piece & near).is_empty():
                sides += side
        box = polygon.bbox().to_dtype(dbu)
        found.append(f"{sides} ({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})")
        if len(found) == limit:
            break
    return found


def text_examples(markers, string, tops, layers, dbu, limit):
    found = []
    for polygon in markers.each():
        sides = ""
        for side, top, layer in zip("AB", tops, layers):
            if not db.Texts(top.begin_shapes_rec_touching(layer, polygon.bbox())).with_text(string, False).is_empty():
                sides += side
        spot = polygon.bbox().center().to_dtype(dbu)
        found.append(f"{sides} ({spot.x:.4f},{spot.y:.4f})")
        if len(found) == limit:
            break
    return found


def parse_arguments(argv):
    parser = argparse.ArgumentParser(prog="xor_base.py", description=__doc__)
    parser.add_argument("gds_a", help="revision A GDS")
    parser.add_argument("gds_b", help="revision B GDS")
    parser.add_argument("top", help="top cell of both")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--flat", action="store_true", help="flat XOR in tiles instead of the hierarchical one")
    parser.add_argument("--tile", type=float, default=50.0, help="tile size of the flat XOR in um")
    parser.add_argument("--examples", type=int, default=5, help="locations shown per differing layer")
    parser.add_argument("--kit-layers", default=kit_layer_file(), help="the kit's KLayout layer properties")
    return parser.parse_args(argv)


def klayout_arguments(names):
    """Arguments from the -rd variables of a KLayout batch run, which arrive as strings among the globals."""
    given = {key: value for key, value in names.items() if isinstance(value, str)}
    argv = [given.get(key, "") for key in ("gds_a", "gds_b", "top")]
    for key in ("threads", "tile", "examples"):
        if key in given:
            argv += [f"--{key}", given[key]]
    if given.get("flat", "0") not in ("", "0"):
        argv.append("--flat")
    return argv


def run(args):
    start = time.time()
    check_kit_layers(args.kit_layers)
    layout_a, top_a = load(args.gds_a, args.top, "A")
    layout_b, top_b = load(args.gds_b, args.top, "B")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise CheckError(f"database units differ: {layout_a.dbu} um in A, {layout_b.dbu} um in B")
    dbu = layout_a.dbu
    layers_a, metal_a = sort_layers(layout_a, args.gds_a)
    layers_b, metal_b = sort_layers(layout_b, args.gds_b)
    read_time = time.time() - start
    print(f"read {args.gds_a} and {args.gds_b} in {read_time:.0f} s, top cell {args.top}")

    # A layer missing on one side is compared against an empty layer there
    keys = sorted(set(layers_a) | set(layers_b))
    pairs = []
    for key in keys:
        info = db.LayerInfo(*key)
        pairs.append((layers_a.get(key, layout_a.layer(info)), layers_b.get(key, layout_b.layer(info))))

    counts_a, counts_b = placements(layout_a, top_a), placements(layout_b, top_b)
    xor_start = time.time()
    store = None
    if args.flat:
        results = xor_tiled(pairs, (top_a, top_b), dbu, args.threads, args.tile)
        method = f"flat in {args.tile:g} um tiles"
    else:
        store = db.DeepShapeStore()
        store.threads = args.threads
        results = xor_deep(pairs, (top_a, top_b), store)
        method = "hierarchical"

    print(f"{'layer':<8} {'name':<9} {'shapes A':>10} {'shapes B':>10} {'texts A':>9} {'texts B':>9} "
          f"{'XOR um2':>12}  result")
    failures = []
    details = []
    for key, pair, difference in zip(keys, pairs, results):
        name = COMPARED_LAYERS[key[0]]
        label = f"{key[0]}/{key[1]}"
        shapes_a, texts_a, strings_a = flat_count(layout_a, counts_a, layers_a.get(key))
        shapes_b, texts_b, strings_b = flat_count(layout_b, counts_b, layers_b.get(key))
        area = difference.area() * dbu * dbu
        reasons = []
        if key not in layers_a or key not in layers_b:
            reasons.append(f"only in {'A' if key in layers_a else 'B'}")
        if not difference.is_empty():
            reasons.append("XOR")
        if shapes_a != shapes_b:
            reasons.append("count")
        text_differences = text_xor((top_a, top_b), pair, strings_a | strings_b, store)
        if text_differences or texts_a != texts_b:
            reasons.append("texts")
        result = "DIFF " + ", ".join(reasons) if reasons else "same"
        present_a, present_b = key in layers_a, key in layers_b
        print(f"{label:<8} {name:<9} {shapes_a if present_a else '-':>10} {shapes_b if present_b else '-':>10} "
              f"{texts_a if present_a else '-':>9} {texts_b if present_b else '-':>9} {area:>12.4f}  {result}")
        if reasons:
            failures.append(f"{label} {name}")
            if not difference.is_empty():
                boxes = examples(difference, (top_a, top_b), pair, dbu, args.examples)
                polygons = difference.count()
                details.append(f"  {label} {name}, {polygons} XOR polygon{'s' if polygons != 1 else ''}, "
                               f"side and box of the first {len(boxes)}:")
                details += [f"    {box}" for box in boxes]
            for string, markers in text_differences.items():
                boxes = text_examples(markers, string, (top_a, top_b), pair, dbu, args.examples)
                details.append(f"  {label} {name}, texts {string} that differ, side and place of the first {len(boxes)}:")
                details += [f"    {box}" for box in boxes]

    abstracts_a = abstract_placements(layout_a, top_a)
    abstracts_b = abstract_placements(layout_b, top_b)
    moved = (abstracts_a - abstracts_b) + (abstracts_b - abstracts_a)
    abstract_result = f"DIFF {sum(moved.values())} placements" if moved else "same"
    print(f"{'macros':<8} {'abstract':<9} {sum(abstracts_a.values()):>10} {sum(abstracts_b.values()):>10} "
          f"{'':>9} {'':>9} {'':>12}  {abstract_result}")
    if moved:
        failures.append("abstract placements")
        for side, difference in (("A", abstracts_a - abstracts_b), ("B", abstracts_b - abstracts_a)):
            for (cell, transform), _ in list(difference.items())[:args.examples]:
                details.append(f"  abstract {cell} placed in {side} only, at {transform}")

    if details:
        print("differences, in um:")
        print("\n".join(details))
    metal = sorted(set(metal_a) | set(metal_b))
    print("not compared, M1 and above: " + " ".join(f"{layer}/{datatype}" for layer, datatype in metal))
    seconds = time.time() - start
    timing = f"{seconds:.0f} s ({read_time:.0f} s reading, {time.time() - xor_start:.0f} s XOR {method}, " \
             f"{args.threads} thread{'s' if args.threads != 1 else ''})"
    if failures:
        print(f"xor_base: FAIL, {len(failures)} of {len(keys) + 1} items differ ({', '.join(failures)}), {timing}")
        return 1
    print(f"xor_base: PASS, {len(keys)} layers and {sum(abstracts_a.values())} abstract placements "
          f"of {args.top} match, {timing}")
    return 0


def main(argv):
    args = parse_arguments(argv)
    try:
        return run(args)
    except CheckError as error:
        print(f"xor_base: ERROR, {error}")
        return 2
    except Exception as error:
        print(f"xor_base: ERROR, {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    if "pya" in sys.modules:
        sys.exit(main(klayout_arguments(globals())))
    sys.exit(main(sys.argv[1:]))
