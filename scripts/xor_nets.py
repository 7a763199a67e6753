import os
import sys
import time

import odb

# Changed nets are those whose pins differ between the steppings or that reach a used spare.
# Every other net whose wires cover a different area on some layer, or whose vias differ, was moved
# by the router. A net whose wires were only cut into other segments is counted apart, since its
# masks are the same. A moved net counts as beside a changed net when one of its differing shapes
# comes within NEAR_UM of a shape of a changed net, in either stepping.
NEAR_UM = 10.0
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
    verdict = "net routing: " + ("compared" if not failures else
                                 f"{len(failures)} {'failure' if len(failures) == 1 else 'failures'}")
    say(verdict)
    if report:
        with open(report, "a") as stream:
            stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def read_block(path, label):
    if not os.path.isfile(path):
        fail(f"{label}: {path} does not exist")
        return None
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(f"{label}: {path} is not a readable database: {error}")
        return None
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{label}: {path} holds no block")
        return None
    say(f"{label}  {path}  block {block.getName()}  {len(block.getNets())} nets")
    return block


def read_spares(path):
    if not os.path.isfile(path):
        fail(f"used spares: {path} does not exist")
        return None
    spares = {}
    with open(path) as stream:
        rows = [line.split() for line in stream if line.strip()]
    if not rows or rows[0][:3] != ["change", "cell", "spare"]:
        fail(f"used spares: {path} has no header 'change cell spare'")
        return None
    for row in rows[1:]:
        if len(row) < 3:
            fail(f"used spares: unreadable line in {path}: {' '.join(row)}")
            return None
        spares[row[2]] = row[1]
    return spares


def shape_key(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        return ("via", via.getName() if via else "via", shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    return ("wire", shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def wire_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shapes.append(shape_key(item.shape))
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.append(("via", via.getName() if via else "via", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            else:
                shapes.append(("wire", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


# Union of a layer's rectangles as horizontal bands, each with its merged x spans.
def union(boxes):
    edges = sorted({y for box in boxes for y in (box[1], box[3])})
    bands = []
    for low, high in zip(edges, edges[1:]):
        spans = []
        for x_low, x_high in sorted((box[0], box[2]) for box in boxes if box[1] <= low and box[3] >= high):
            if spans and x_low <= spans[-1][1]:
                spans[-1][1] = max(spans[-1][1], x_high)
            else:
                spans.append([x_low, x_high])
        spans = tuple(tuple(span) for span in spans)
        if not spans:
            continue
        if bands and bands[-1][1] == low and bands[-1][2] == spans:
            bands[-1][1] = high
        else:
            bands.append([low, high, spans])
    return tuple(tuple(band) for band in bands)


def geometry(shapes):
    layers = {}
    vias = set()
    for kind, name, *box in shapes:
        if kind == "via":
            vias.add((name, *box))
        else:
            layers.setdefault(name, []).append(box)
    return {name: union(boxes) for name, boxes in layers.items()}, vias


def pins(net):
    found = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    found |= {f"port {bterm.getName()}" for bterm in net.getBTerms()}
    return frozenset(found)


def nets_of(block):
    nets = {}
    for net in block.getNets():
        instances = {iterm.getInst().getName() for iterm in net.getITerms()
                     if iterm.getSigType() not in ("POWER", "GROUND")}
        rule = net.getNonDefaultRule()
        nets[net.getName()] = {"kind": net.getSigType().lower(), "pins": pins(net), "instances": instances,
                               "shapes": wire_shapes(net), "rule": rule.getName() if rule else "-"}
    return nets


def distance(shape, other):
    return max(0, other[2] - shape[4], shape[2] - other[4], other[3] - shape[5], shape[3] - other[5])


def main():
    if len(sys.argv) != 5:
        print("usage: xor_nets.py STEPPING_A.odb STEPPING_B.odb USED_SPARES REPORT")
        sys.exit(2)
    path_a, path_b, spares_path, report = sys.argv[1:5]
    start = time.time()
    say("")
    say("NET ROUTING (information: nets whose wires differ between the steppings)")

    block_a = read_block(path_a, "A")
    block_b = read_block(path_b, "B")
    spares = read_spares(spares_path)
    if failures:
        finish(report)
    if block_a.getName() != block_b.getName():
        fail(f"blocks differ: {block_a.getName()} and {block_b.getName()}")
        finish(report)
    units = block_a.getDbUnitsPerMicron()

    # Used spares
    instances_b = {instance.getName() for instance in block_b.getInsts()}
    absent = sorted(spare for spare in spares if spare not in instances_b)
    if absent:
        fail(f"used spares not in stepping B: {' '.join(absent[:SHOWN])}")
    say(f"used spares  {spares_path}  {len(spares)} cells")

    nets_a = nets_of(block_a)
    nets_b = nets_of(block_b)

    # Changed nets
    changed = set()
    only_a = sorted(set(nets_a) - set(nets_b))
    only_b = sorted(set(nets_b) - set(nets_a))
    for name in set(nets_a) & set(nets_b):
        if nets_a[name]["pins"] != nets_b[name]["pins"]:
            changed.add(name)
    for nets in (nets_a, nets_b):
        for name, net in nets.items():
            if net["instances"] & set(spares):
                changed.add(name)
    unexplained = [f"{name} (only in A)" for name in only_a if name not in changed]
    unexplained += [f"{name} (only in B)" for name in only_b if name not in changed]
    silent = sorted(spare for spare in spares
                    if not any(spare in nets_b[name]["instances"] for name in changed if name in nets_b))
    if silent:
        fail(f"used spares on no changed net: {' '.join(silent[:SHOWN])}")

    # Wire comparison
    differ = set()
    segmented = set()
    for name in set(nets_a) & set(nets_b):
        if nets_a[name]["shapes"] != nets_b[name]["shapes"]:
            if geometry(nets_a[name]["shapes"]) != geometry(nets_b[name]["shapes"]):
                differ.add(name)
            else:
                segmented.add(name)
    moved = sorted(differ - changed)
    rewired = len(differ & changed) + len([name for name in changed if name not in nets_a or name not in nets_b])

    changed_shapes = [shape for nets in (nets_a, nets_b) for name in changed if name in nets
                      for shape in nets[name]["shapes"]]
    rows = []
    for name in moved:
        shapes_a = nets_a[name]["shapes"]
        shapes_b = nets_b[name]["shapes"]
        removed = set(shapes_a) - set(shapes_b)
        added = set(shapes_b) - set(shapes_a)
        gap = min((distance(shape, other) for shape in removed | added for other in changed_shapes), default=None)
        gap = gap / units if gap is not None else float("inf")
        rows.append((name, nets_b[name]["kind"], len(shapes_a), len(shapes_b), len(removed) + len(added),
                     gap <= NEAR_UM, nets_b[name]["rule"], gap))

    # Report
    say(f"nets            A {len(nets_a)}  B {len(nets_b)}  only in A {len(only_a)}  only in B {len(only_b)}")
    say(f"changed nets    {len(changed)} (pins differ or reach a used spare), {rewired} of them with new wires")
    kept = sorted(name for name in changed if name in nets_a and name in nets_b and name not in differ)
    if kept:
        say(f"  changed nets with the same wires: {' '.join(kept[:SHOWN])}")
    say(f"moved nets      {len(moved)} (same pins, different wires)")
    resegmented = sorted(segmented - changed)
    say(f"cut differently {len(resegmented)} (same pins, same area on every layer, wires in other segments)"
        + (f": {' '.join(resegmented[:SHOWN])}" if resegmented else ""))
    kinds = sorted({row[1] for row in rows})
    for kind in kinds:
        chosen = [row for row in rows if row[1] == kind]
        beside = sum(1 for row in chosen if row[5])
        say(f"  {kind:<8} {len(chosen):>6}  {beside} beside a changed net (within {NEAR_UM:.0f} um), {len(chosen) - beside} elsewhere")
    if rows:
        say(f"  {'net':<40} {'kind':<8} {'rule':<10} {'A shapes':>9} {'B shapes':>9} {'differing':>10} {'to changed um':>14}")
        for kind in kinds:
            chosen = sorted((row for row in rows if row[1] == kind), key=lambda row: -row[4])
            chosen = [row for row in chosen if row[5]][:SHOWN] + [row for row in chosen if not row[5]][:SHOWN]
            for name, kind_name, count_a, count_b, count, beside, rule, gap in chosen:
                say(f"  {name:<40} {kind_name:<8} {rule:<10} {count_a:>9} {count_b:>9} {count:>10} {gap:>14.1f}")

    # Reason
    near = [row for row in rows if row[5]]
    apart = [row for row in rows if not row[5]]
    if near:
        say(f"{len(near)} moved nets differ within {NEAR_UM:.0f} um of a changed net: the router's incremental repair")
        say("rerouted the changed nets and moved these neighbours out of the tracks that it needed.")
    trunks = [row for row in apart if row[1] == "clock" and row[6] != "-"]
    others = [row for row in apart if row not in trunks]
    if trunks:
        say(f"{len(trunks)} moved nets differ farther away and are clock trunk nets with a non-default rule: the repair")
        say("also reroutes parts of clock trunks away from the change.")
    if others:
        say(f"note  {len(others)} moved nets differ farther than {NEAR_UM:.0f} um from every changed net and are no clock")
        say(f"      trunk, which the reasons above do not cover: "
            + " ".join(f"{row[0]} ({row[7]:.1f} um)" for row in others[:SHOWN]))
    if rows:
        say("Moved nets keep their pins, so they change metal and via masks only.")
    if unexplained:
        fail(f"{len(unexplained)} nets in one stepping only and on no changed cell, not compared: "
             f"{' '.join(unexplained[:SHOWN])}")
    say(f"compared {len(set(nets_a) & set(nets_b))} nets in both steppings, {time.time() - start:.0f} s")
    finish(report)


if __name__ == "__main__":
    main()
