import sys
import xml.etree.ElementTree as ElementTree

# Writes a copy of a KLayout layer table without the entries of one layer name.
source, name, target = sys.argv[1:4]
tree = ElementTree.parse(source)
dropped = 0
for parent in list(tree.getroot().iter()):
    for entry in list(parent.findall("properties")):
        if (entry.findtext("name") or "").split(".")[0] == name:
            parent.remove(entry)
            dropped += 1
if dropped == 0:
    sys.exit(f"{source} has no layer {name}")
tree.write(target)
print(f"{target}: {source} without its {dropped} entries of {name}")
