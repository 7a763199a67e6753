import sys

import pya

# ONE ACTIV BOX
# A 1 um square of Activ is added at the core's corner of the top cell, the smallest change that
# a base-layer XOR must see.
source, target = sys.argv[1:3]
layout = pya.Layout()
layout.read(source)
activ = layout.layer(1, 0)
layout.top_cell().shapes(activ).insert(pya.DBox(30.0, 30.0, 31.0, 31.0))
layout.write(target)
print(f"wrote {target} with one Activ box added")
