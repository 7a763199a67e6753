#!/usr/bin/env python3
import re
import sys


def split_nets(text):
    header = text.split("*PORTS")[0].split("*D_NET")[0]
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)\s*$", header, re.M))
    blocks = re.split(r"^\*D_NET\s+", text, flags=re.M)[1:]
    if not blocks:
        raise ValueError("no *D_NET section")
    split = []
    for block in blocks:
        net = block.split(None, 1)[0].lstrip("*")
        conn = re.search(r"^\*CONN\s*\n(.*?)^\*(?:CAP|RES|END)\b", block, re.M | re.S)
        if conn is None or not re.search(r"^\*END\b", block, re.M):
            raise ValueError(f"net {net}: no *CONN or *END")
        pins = [line.split()[1] for line in conn.group(1).splitlines() if line.startswith(("*I", "*P"))]
        parent = {}

        def root(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        resistors = re.search(r"^\*RES\s*\n(.*?)^\*END\b", block, re.M | re.S)
        if resistors:
            for line in resistors.group(1).splitlines():
                fields = line.split()
                if len(fields) < 4:
                    raise ValueError(f"net {net}: unreadable resistor line '{line}'")
                parent[root(fields[1])] = root(fields[2])
        if len(pins) > 1 and len({root(pin) for pin in pins}) > 1:
            split.append(names.get(net, net))
    return split, len(blocks)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spef_split.py SPEF")
    try:
        split, count = split_nets(open(sys.argv[1]).read())
    except (OSError, ValueError) as error:
        print(f"SPEF SPLIT ERROR {sys.argv[1]}: {error}")
        sys.exit(2)
    for net in split:
        print(f"split {net}")
    print(f"{len(split)} of {count} nets split")
    sys.exit(1 if split else 0)


if __name__ == "__main__":
    main()
