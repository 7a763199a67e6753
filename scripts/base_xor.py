import sys

import pya

# LAYERS
# The kit's stream map names the interconnect layers (Metal1 to TopMetal2 and their vias). Every
# other layer in either file is a base layer, Activ, GatPoly and Cont among them.
map_file, first_path, second_path = sys.argv[1:4]
interconnect = set()
with open(map_file) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) == 4 and fields[0].startswith(("Metal", "Via", "TopMetal", "TopVia")) and fields[2].isdigit():
            interconnect.add(int(fields[2]))
if not interconnect:
    print(f"FAIL no interconnect layer read from {map_file}")
    sys.exit(1)

first = pya.Layout()
first.read(first_path)
second = pya.Layout()
second.read(second_path)
if first.top_cell().name != second.top_cell().name:
    print(f"FAIL top cells differ: {first.top_cell().name} and {second.top_cell().name}")
    sys.exit(1)

layers = set()
for layout in (first, second):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in interconnect:
            layers.add((info.layer, info.datatype))
if not layers:
    print("FAIL no base layer in either file")
    sys.exit(1)

# XOR
store = pya.DeepShapeStore()
failures = 0
for layer, datatype in sorted(layers):
    regions = []
    for layout in (first, second):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = (regions[0] ^ regions[1]).count()
    print(f"{'pass' if difference == 0 else 'FAIL'} layer {layer}/{datatype}: {difference} polygons in the XOR")
    if difference:
        failures += 1

print(f"base-layer XOR of {first.top_cell().name}: {len(layers)} layers, {failures} with a difference")
sys.exit(1 if failures else 0)
