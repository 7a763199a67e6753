import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# BASE LAYERS
# The kit's layer table lists its layers in process order, front end first. The base layers are
# the names from Activ through Cont in that order (Activ, GatPoly, PolyRes, NWell, nBuLay, PWell,
# pSD, nSD, SalBlock, ThickGateOx, Cont in this kit). Every GDS layer number that the table gives
# those names is compared, with every datatype found in either layout, so a purpose that the table
# does not list is compared too. Text labels are not compared, since they make no mask.
LAYER_TABLE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
FIRST_LAYER = "Activ"
LAST_LAYER = "Cont"

# METAL AND VIA LAYERS
# The layers from Metal1 through TopMetal2 are compared the same way, and their differences are
# listed as the masks that stepping B changes, without failing the check. Each routing layer must
# be in that range of the table, so that a layer missing from the table is not left out unseen.
FIRST_METAL = "Metal1"
LAST_METAL = "TopMetal2"
ROUTING_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                  "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

TILE_UM = 200.0
THREADS = int(os.environ.get("XOR_THREADS", "2"))
SHOWN = 5

lines = []
failures = []


def say(text):
    print(text)
    lines.append(text)


def fail(text):
    say(f"FAIL  {text}")
    failures.append(text)


def finish(report):
    if failures:
        verdict = f"XOR check: {len(failures)} {'failure' if len(failures) == 1 else 'failures'}"
    else:
        verdict = f"base layers {FIRST_LAYER} through {LAST_LAYER}: no difference"
    say(verdict)
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def table_layers():
    names = []
    numbers = {}
    for entry in ElementTree.parse(LAYER_TABLE).getroot().iter("properties"):
        name = (entry.findtext("name") or "").split(".")[0]
        source = (entry.findtext("source") or "").split("@")[0].strip()
        if not name or "/" not in source:
            continue
        if name not in numbers:
            names.append(name)
        numbers.setdefault(name, set()).add(int(source.split("/")[0]))
    return names, numbers


def layer_range(names, numbers, first, last):
    if first not in names or last not in names or names.index(first) > names.index(last):
        return []
    chosen = names[names.index(first):names.index(last) + 1]
    return [(name, sorted(numbers[name])) for name in chosen]


def read(path, label):
    if not os.path.isfile(path):
        fail(f"{label}: {path} does not exist")
        return None, None
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{label}: {path} is not a readable layout: {error}")
        return None, None
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{label}: {path} has {len(tops)} top cells, not one: {' '.join(cell.name for cell in tops[:5])}")
        return None, None
    top = tops[0]
    box = top.dbbox()
    say(f"{label}  {path}  cell {top.name}  extent ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um")
    return layout, top


# Flat shape count: each cell's own shapes times the number of times the top places it.
def flat_counts(layout, top):
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placed.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placed[child] = placed.get(child, 0) + count * instance.size()
    return placed


def shape_count(layout, placed, layer):
    return sum(layout.cell(index).shapes(layer).size() * count for index, count in placed.items())


def layer_pairs(layers, layout_a, layout_b):
    pairs = []
    for name, numbers in layers:
        found = set()
        for layout in (layout_a, layout_b):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if info.layer in numbers:
                    found.add((info.layer, info.datatype))
        pairs += [(name, layer, datatype) for layer, datatype in sorted(found)]
    return pairs


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: xor_base.py STEPPING_A.gds STEPPING_B.gds [REPORT]")
        sys.exit(2)
    path_a, path_b = sys.argv[1:3]
    report = sys.argv[3] if len(sys.argv) == 4 else None
    start = time.time()

    if not os.path.isfile(LAYER_TABLE):
        fail(f"kit layer table {LAYER_TABLE} not found")
        finish(report)
    names, numbers = table_layers()
    layers = layer_range(names, numbers, FIRST_LAYER, LAST_LAYER)
    if not layers:
        fail(f"{FIRST_LAYER} or {LAST_LAYER} missing from {LAYER_TABLE}")
        finish(report)
    say(f"base layers from {LAYER_TABLE}: " + ", ".join(f"{name} {'/'.join(map(str, numbers))}" for name, numbers in layers))
    metals = layer_range(names, numbers, FIRST_METAL, LAST_METAL)
    unread = [name for name in ROUTING_LAYERS if name not in [metal for metal, _ in metals]]
    if unread:
        fail(f"metal and via layers not in the range {FIRST_METAL} to {LAST_METAL} of {LAYER_TABLE}: {' '.join(unread)}")
    say(f"metal and via layers: " + ", ".join(f"{name} {'/'.join(map(str, numbers))}" for name, numbers in metals))

    layout_a, top_a = read(path_a, "A")
    layout_b, top_b = read(path_b, "B")
    if failures:
        finish(report)
    if top_a.name != top_b.name:
        fail(f"top cells differ: {top_a.name} and {top_b.name}")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        fail(f"database units differ: {layout_a.dbu} and {layout_b.dbu} um")
        finish(report)

    # Layer and datatype pairs
    pairs = layer_pairs(layers, layout_a, layout_b)
    if not pairs:
        fail("neither layout has a shape on any base layer")
        finish(report)
    metal_pairs = layer_pairs(metals, layout_a, layout_b)
    if not metal_pairs:
        fail("neither layout has a shape on any metal or via layer")
        finish(report)

    # XOR in tiles
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    processor.frame = top_a.dbbox() + top_b.dbbox()
    results = []
    script = []
    for number, (name, layer, datatype) in enumerate(pairs + metal_pairs):
        info = db.LayerInfo(layer, datatype)
        processor.input(f"a{number}", layout_a, top_a.cell_index(), layout_a.layer(info))
        processor.input(f"b{number}", layout_b, top_b.cell_index(), layout_b.layer(info))
        result = db.Region()
        processor.output(f"x{number}", result)
        results.append(result)
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue(";".join(script))
    try:
        processor.execute("XOR")
    except RuntimeError as error:
        fail(f"the XOR did not run: {error}")
        finish(report)

    # Report
    placed_a = flat_counts(layout_a, top_a)
    placed_b = flat_counts(layout_b, top_b)
    header = f"{'layer':<18} {'A shapes':>12} {'B shapes':>12} {'XOR polygons':>13} {'XOR um2':>12}"
    say(header)
    total_a = 0
    masks = {}
    for number, ((name, layer, datatype), result) in enumerate(zip(pairs + metal_pairs, results)):
        if number == len(pairs):
            say("metal and via layers (information: the masks that stepping B changes, with the shapes of")
            say("every cell placed under the top cell, hardened blocks included)")
            say(header)
        info = db.LayerInfo(layer, datatype)
        count_a = shape_count(layout_a, placed_a, layout_a.layer(info))
        count_b = shape_count(layout_b, placed_b, layout_b.layer(info))
        merged = result.merged()
        area = merged.area() * layout_a.dbu * layout_a.dbu
        label = f"{name} {layer}/{datatype}"
        say(f"{label:<18} {count_a:>12} {count_b:>12} {merged.count():>13} {area:>12.3f}")
        if number >= len(pairs):
            if not merged.is_empty():
                masks[name] = masks.get(name, 0) + merged.count()
            continue
        total_a += count_a
        if not merged.is_empty():
            boxes = [polygon.bbox().to_dtype(layout_a.dbu) for polygon in merged.each()][:SHOWN]
            places = " ".join(f"({box.left:.3f} {box.bottom:.3f})-({box.right:.3f} {box.top:.3f})" for box in boxes)
            fail(f"{label}: {merged.count()} XOR polygons, {area:.3f} um2, at {places}")
        elif count_a != count_b:
            say(f"note  {label}: equal mask with {count_a} and {count_b} shapes")
    if total_a == 0:
        fail("stepping A has no shape on any base layer, so nothing was compared")
    if masks:
        say("masks that differ: " + ", ".join(f"{name} ({count} polygons)" for name, count in masks.items()))
    else:
        say("masks that differ: none")
    say(f"compared {len(pairs) + len(metal_pairs)} layer and datatype pairs in {TILE_UM:.0f} um tiles on {THREADS} threads, {time.time() - start:.0f} s")
    finish(report)


if __name__ == "__main__":
    main()
