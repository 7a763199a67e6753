#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

# SPARE KINDS
PINS = {
    "nand2": ({"A", "B"}, {"Y"}),
    "nor2": ({"A", "B"}, {"Y"}),
    "inv": ({"A"}, {"Y"}),
    "mux2": ({"A0", "A1", "S"}, {"X"}),
    "xor2": ({"A", "B"}, {"X"}),
    "a21oi": ({"A1", "A2", "B1"}, {"Y"}),
}
MASTERS = {
    "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "inv": "sg13g2_inv_1", "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1", "a21oi": "sg13g2_a21oi_1", "flop": "sg13g2_sdfrbp_1",
}
FLOP_INPUTS = {"D", "CLK", "RESET_B"}
FLOP_OUTPUTS = {"Q", "Q_N"}
MAX_GATES = 30
DRIVER_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO"}
BUFFER_MASTERS = ("sg13g2_buf_", "sg13g2_dlygate")
GENERATED = re.compile(r"^_\d+_$|^[A-Za-z]+_?\d+$")
RECONNECT_KEYS = ({"pin", "net"}, {"loads", "within", "count", "rtl", "net"})

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop_on_failures(stage):
    if failures:
        print(f"eco_prove: {len(failures)} failures in {stage}")
        sys.exit(1)


# STEPPING A NETLIST
# Instances with their pins, and the level's ports, from the flow's written netlist.
def read_netlist(path, level):
    text = open(path).read()
    match = re.search(r"module\s+" + re.escape(level) + r"\b(.*?)endmodule", text, re.S)
    if not match:
        fail(f"{path} holds no module {level}")
        stop_on_failures("the netlist")
    body = match.group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for cell, name, connections in re.findall(r"^\s*(sg13g2_\w+|RM_\w+|scl_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)", connections):
            net = net.strip()
            pins[pin] = net[1:] if net.startswith("\\") else net
        instances[name] = (cell, pins)
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in DRIVER_PINS:
                drivers[net] = (name, cell, pin)
            else:
                loads.setdefault(net, []).append(f"{name}/{pin}")
    return ports, instances, drivers, loads


def is_flop(cell):
    return cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df")


# A flop's name is its RTL register, and the bit, ahead of the mapper's suffix.
def register_of(instance):
    match = re.match(r"^(.*?)(\[(\d+)\])?\$", instance)
    if not match:
        return None
    return match.group(1).replace("/", "."), int(match.group(3)) if match.group(3) else 0


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


# PATCH FILE
def read_patch(path):
    patch = json.load(open(path))
    if set(patch) != {"level", "cells", "reconnect"}:
        fail(f"{path}: keys {sorted(patch)}, expected level, cells and reconnect")
    if patch.get("level") not in ("scl_pipe", "pawpaw_scl"):
        fail(f"{path}: level {patch.get('level')!r} is neither scl_pipe nor pawpaw_scl")
    stop_on_failures("the patch file")
    return patch


def check_patch(patch):
    cells = patch["cells"]
    names = [cell.get("name") for cell in cells]
    if len(set(names)) != len(names):
        fail("cell names repeat")
    if len(cells) > MAX_GATES:
        fail(f"{len(cells)} cells, the limit is {MAX_GATES} a change")
    drivers = {}
    flops = []
    for cell in cells:
        kind = cell.get("kind")
        pins = cell.get("pins", {})
        if kind == "flop":
            flops.append(cell)
            inputs, outputs = FLOP_INPUTS, set(pins) & FLOP_OUTPUTS
            if not outputs:
                fail(f"{cell['name']}: a flop without an output")
            if set(pins) - FLOP_INPUTS - FLOP_OUTPUTS:
                fail(f"{cell['name']}: pins {sorted(set(pins) - FLOP_INPUTS - FLOP_OUTPUTS)} belong to the scan chain and stay as they are")
            if pins.get("CLK") != "clock:clk":
                fail(f"{cell['name']}: CLK must be clock:clk")
        elif kind in PINS:
            inputs, outputs = PINS[kind]
            if set(pins) != inputs | outputs:
                fail(f"{cell['name']}: {kind} pins {sorted(pins)}, expected {sorted(inputs | outputs)}")
        else:
            fail(f"{cell.get('name')}: kind {kind!r} is not a spare kind")
            continue
        for pin in outputs:
            net = pins.get(pin, "")
            if not net.startswith("new:"):
                fail(f"{cell['name']}/{pin} drives {net!r}, and a patch cell may drive only a new net")
            elif net in drivers:
                fail(f"{net} has two drivers, {drivers[net]} and {cell['name']}/{pin}")
            else:
                drivers[net] = f"{cell['name']}/{pin}"
        for pin in inputs:
            net = pins.get(pin, "")
            if net == "clock:clk" and pin != "CLK":
                fail(f"{cell['name']}/{pin}: clock:clk only on a flop's CLK")
    for cell in cells:
        kind = cell.get("kind")
        for pin, net in cell.get("pins", {}).items():
            if net.startswith("new:") and net not in drivers:
                fail(f"{cell['name']}/{pin} reads {net}, which no patch cell drives")
    for entry in patch["reconnect"]:
        if set(entry) not in RECONNECT_KEYS or ("pin" in entry and "/" not in entry["pin"] and
                                                not entry["pin"].startswith("d:")):
            fail(f"reconnect entry {entry} needs pin (INSTANCE/PIN or d:REGISTER) and net, "
                 f"or loads, within, count, rtl and net")
        elif entry["net"].startswith("new:") and entry["net"] not in drivers:
            fail(f"reconnect {entry['pin']} to {entry['net']}, which no patch cell drives")
    if len(flops) > 1:
        fail(f"{len(flops)} flops, a change may use one")
    gates = sum(1 for cell in cells if cell.get("kind") != "flop")
    print(f"patch: {patch['level']}, {len(cells)} cells ({gates} gates, {len(flops)} flop), "
          f"{len(patch['reconnect'])} reconnected pins")
    stop_on_failures("the patch's structure")
    return drivers, flops


# QUERIES
# A patch names stepping A by what the RTL names, since synthesis and repair renumber everything
# else. q:REGISTER is the net on the Q pin of the register's flop, and b:REGISTER the net that the
# one buffer on that net drives, for a Q net that has no load to spare. d:REGISTER is that flop's D
# pin as a pin, and as a net the net that the D pin has in stepping A. A loads entry moves every pin
# inside the instance 'within' that its net feeds, directly or through buffers outside it, scan
# inputs aside, and it must find exactly 'count' pins. Plain names must name nothing generated.
def check_plain(name):
    for part in re.sub(r"\[\d+\]", "", name).split("/"):
        if "$" in part or GENERATED.match(part):
            fail(f"{name} names a generated object, so it needs a query (q:, d: or loads)")
            return False
    return True


def resolve_patch(patch, instances, loads):
    flops = {}
    for name, (cell, pins) in instances.items():
        if is_flop(cell):
            flops.setdefault(name.split("$", 1)[0], []).append(name)

    def flop_of(register):
        found = flops.get(register, [])
        if len(found) != 1:
            fail(f"register {register} matches {len(found)} flops in the netlist")
            return None
        return found[0]

    def net_of(reference):
        if reference.startswith("new:") or reference in ("clock:clk", "tielo", "tiehi"):
            return reference
        match = re.match(r"^(q|b|d):(.+)$", reference)
        if not match:
            return reference if check_plain(reference) else None
        flop = flop_of(match.group(2))
        if flop is None:
            return None
        pin = "D" if match.group(1) == "d" else "Q"
        net = instances[flop][1].get(pin)
        if net is None:
            fail(f"{reference}: pin {pin} of {flop} has no net")
            return None
        if match.group(1) == "b":
            buffers = [load.rsplit("/", 1)[0] for load in loads.get(net, [])
                       if instances[load.rsplit("/", 1)[0]][0].startswith("sg13g2_buf_")]
            if len(buffers) != 1 or "X" not in instances[buffers[0]][1]:
                fail(f"{reference}: {len(buffers)} buffers on the Q net of {flop}, 1 expected")
                return None
            pin = f"Q through {buffers[0]}"
            net = instances[buffers[0]][1]["X"]
        print(f"query: {reference} is {net} ({flop}/{pin})")
        return net

    def loads_within(net, within):
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for load in loads.get(current, []):
                instance, pin = load.rsplit("/", 1)
                if pin in ("SCD", "SCE"):
                    continue
                if instance.startswith(within + "/"):
                    found.append(load)
                elif instances[instance][0].startswith(BUFFER_MASTERS) and "X" in instances[instance][1]:
                    queue.append(instances[instance][1]["X"])
        return found

    resolved = {"level": patch["level"], "cells": [], "reconnect": []}
    for cell in patch["cells"]:
        pins = {pin: net_of(reference) or reference for pin, reference in cell["pins"].items()}
        resolved["cells"].append(dict(cell, pins=pins))
    rtl_targets = {}
    for entry in patch["reconnect"]:
        net = net_of(entry["net"]) or entry["net"]
        if "loads" in entry:
            source = net_of(entry["loads"])
            if source is None:
                continue
            found = loads_within(source, entry["within"])
            print(f"query: loads of {entry['loads']} inside {entry['within']}: {' '.join(found) or 'none'}")
            if len(found) != entry["count"]:
                fail(f"loads of {entry['loads']} inside {entry['within']}: {len(found)} pins, expected {entry['count']}")
            for pin in found:
                resolved["reconnect"].append({"pin": pin, "net": net})
                rtl_targets[pin] = split_bit(entry["rtl"])
            continue
        pin = entry["pin"]
        if pin.startswith("d:"):
            flop = flop_of(pin[2:])
            if flop is None:
                continue
            print(f"query: {pin} is {flop}/D")
            pin = f"{flop}/D"
        else:
            check_plain(pin.rsplit("/", 1)[0])
        resolved["reconnect"].append({"pin": pin, "net": net})
    stop_on_failures("the queries")
    return resolved, rtl_targets


# RTL SIDES
# Each side is flattened with every register cut into a state input (.q) and a next-state output
# (.d), so that the proof compares the logic between registers from matching states. Asynchronous
# resets are read as synchronous ones, which leaves the state free and puts the reset into the next
# state. The wires that the proof reads become ports first, and other names are purged, so that a
# register's state input is named after its own wire on both sides and not after an alias.
def expose_rtl(name, files, blackboxes, level, wires, out_dir, liberty, srams, cut=()):
    source = os.path.join(out_dir, name + "_src")
    os.makedirs(source, exist_ok=True)
    copies = []
    for path in files:
        text = open(path).read()
        text = re.sub(r"always\s*@\s*\(\s*posedge\s+(\w+)\s+or\s+negedge\s+\w+\s*\)", r"always @(posedge \1)", text)
        copy = os.path.join(source, os.path.basename(path))
        open(copy, "w").write(text)
        copies.append(copy)
    script = os.path.join(out_dir, f"{name}.ys")
    with open(script, "w") as stream:
        stream.write(f"read_liberty -lib {liberty}\n")
        for sram in srams:
            stream.write(f"read_liberty -lib {sram}\n")
        for path in blackboxes:
            stream.write(f"read_verilog -sv -lib {path}\n")
        stream.write("read_verilog -sv " + " ".join(copies) + "\n")
        stream.write(f"hierarchy -top {level}\nproc\nflatten\ndffunmap\n")
        for wire in sorted(cut):
            stream.write(f"expose -input w:{wire}\n")
        for wire in sorted(wires):
            stream.write(f"expose w:{wire}\n")
        stream.write("opt_clean -purge\nexpose -evert-dff\nopt_clean\n")
        stream.write(f"rename {level} {name}\n")
        stream.write(f"write_rtlil {os.path.join(out_dir, name + '.il')}\n")
        stream.write(f"write_json {os.path.join(out_dir, name + '.json')}\n")
    run_yosys(script, os.path.join(out_dir, f"{name}.log"))
    module = json.load(open(os.path.join(out_dir, name + ".json")))["modules"][name]
    ports = {}
    for port, data in module["ports"].items():
        netname = module["netnames"].get(port, {})
        ports[port] = (data["direction"], len(data["bits"]), netname.get("offset", 0))
    for wire in wires:
        if wire not in module["ports"]:
            fail(f"{name}: no signal {wire} in the RTL")
        elif wire + ".q" in module["ports"] and module["ports"][wire]["bits"] != module["ports"][wire + ".q"]["bits"]:
            fail(f"{name}: register {wire} reads state from another name, so the sides could differ")
    return ports


# REGISTERS THAT RESET TO 1
# The kit's flops all reset to 0, so synthesis keeps a register that resets to 1 inverted: its
# flop's Q is the register's complement, and so is the flop's D against the register's next state.
def reset_ones(files, blackboxes, level, out_dir, liberty, srams):
    script = os.path.join(out_dir, "resets.ys")
    with open(script, "w") as stream:
        stream.write(f"read_liberty -lib {liberty}\n")
        for sram in srams:
            stream.write(f"read_liberty -lib {sram}\n")
        for path in blackboxes:
            stream.write(f"read_verilog -sv -lib {path}\n")
        stream.write("read_verilog -sv " + " ".join(files) + "\n")
        stream.write(f"hierarchy -top {level}\nproc\nflatten\nopt_clean\n")
        stream.write(f"write_json {os.path.join(out_dir, 'resets.json')}\n")
    run_yosys(script, os.path.join(out_dir, "resets.log"))
    module = json.load(open(os.path.join(out_dir, "resets.json")))["modules"][level]
    names = {}
    for name, data in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0), reverse=True):
        for index, bit in enumerate(data["bits"]):
            names[bit] = (name, index + data.get("offset", 0))
    ones = set()
    for cell in module["cells"].values():
        if cell["type"] not in ("$adff", "$adffe"):
            continue
        value = cell["parameters"]["ARST_VALUE"][::-1]
        for index, bit in enumerate(cell["connections"]["Q"]):
            if index < len(value) and value[index] == "1" and bit in names:
                ones.add(names[bit])
    return ones


# Wires of the level that a black box drives, by the black box's output ports.
def blackbox_outputs(level_file, blackbox_files):
    text = re.sub(r"//.*", "", open(level_file).read())
    driven = {}
    for path in blackbox_files:
        source = re.sub(r"//.*", "", open(path).read())
        module = re.search(r"\bmodule\s+(\w+)", source).group(1)
        outputs = set(re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]+\]\s*)?(\w+)", source))
        for instance, body in re.findall(r"\b" + module + r"\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)\);", text, re.S):
            for port, wire in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", body):
                if port in outputs:
                    driven[wire] = f"{instance}.{port}"
    return driven


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        fail(f"yosys stopped on {script}, see {log}")
        stop_on_failures("Yosys")


def escape(name):
    return name if re.match(r"^[A-Za-z_]\w*$", name) else f"\\{name} "


# LIBERTY FLOP
# The flop is modelled from the kit's own ff group, which must be the one written here.
def check_flop_liberty(liberty):
    text = open(liberty).read()
    match = re.search(r"cell \(\"?sg13g2_sdfrbp_1\"?\)(.*?)\n  }\n", text, re.S)
    group = re.search(r"ff \(IQ,IQN\) \{(.*?)\}", match.group(1), re.S) if match else None
    if not group:
        fail("no ff group for sg13g2_sdfrbp_1 in the Liberty file")
        return
    body = " ".join(group.group(1).split())
    for item in ('clear : "!RESET_B";', 'clocked_on : "CLK";', 'next_state : "(SCE*SCD)+(!SCE*D)";'):
        if item not in body:
            fail(f"sg13g2_sdfrbp_1's ff group lacks {item}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl-a", required=True)
    parser.add_argument("--rtl-b", required=True)
    parser.add_argument("--modules", required=True)
    parser.add_argument("--blackboxes", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    srams = [f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{sram}_slow_1p08V_125C.lib"
             for sram in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")]
    os.makedirs(arguments.out, exist_ok=True)

    patch = read_patch(arguments.patch)
    level = patch["level"]
    new_drivers, flops = check_patch(patch)
    check_flop_liberty(liberty)

    # NAMES AGAINST THE NETLIST
    ports, instances, drivers, loads = read_netlist(arguments.netlist, level)
    print(f"netlist: {arguments.netlist}, {len(instances)} instances, {len(ports)} port bits")
    patch, rtl_targets = resolve_patch(patch, instances, loads)
    rtl_wires = set()
    for module in [level]:
        text = open(os.path.join(arguments.rtl_a, module + ".v")).read()
        rtl_wires |= set(re.findall(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;", text, re.M))

    moved = {}
    missing = False
    for entry in patch["reconnect"]:
        instance, pin = entry["pin"].rsplit("/", 1)
        if instance not in instances:
            fail(f"reconnect: no instance {instance} in the netlist")
            missing = True
            continue
        cell, pins = instances[instance]
        if pin not in pins:
            fail(f"reconnect: {instance} ({cell}) has no connected pin {pin}")
            continue
        moved[entry["pin"]] = (pins[pin], entry["net"], instance, cell, pin)

    modules = arguments.modules.split()
    blackboxes = arguments.blackboxes.split()
    inverted = reset_ones([os.path.join(arguments.rtl_a, m + ".v") for m in modules],
                          [os.path.join(arguments.rtl_a, m + ".v") for m in blackboxes], level,
                          arguments.out, liberty, srams)

    def stored_inverted(instance, cell):
        return "rbp" in cell and register_of(instance) in inverted

    # A net's meaning in the RTL: a register's state, a register's next state, or a named wire.
    # A buffer passes its input's meaning on.
    def meaning_a(net):
        if net in drivers and drivers[net][1].startswith(BUFFER_MASTERS) and "A" in instances[drivers[net][0]][1]:
            return meaning_a(instances[drivers[net][0]][1]["A"])
        if net in drivers and is_flop(drivers[net][1]):
            instance, cell, pin = drivers[net]
            register = register_of(instance)
            if register:
                return ("state", register[0], register[1], (pin == "Q_N") != stored_inverted(instance, cell))
        for old, new, instance, cell, pin in moved.values():
            if old == net and is_flop(cell) and pin == "D" and register_of(instance):
                register = register_of(instance)
                return ("next", register[0], register[1], stored_inverted(instance, cell))
        if ports.get(net) == "input":
            base, bit = split_bit(net)
            return ("wire", base, bit, False)
        base, bit = split_bit(net)
        if base in rtl_wires:
            return ("wire", base, bit, False)
        return None

    # After a rebuild of stepping A the pins to move can carry other names. The loads of each
    # register output that the patch reads, outside the register's own module and its scan
    # chain, are listed as the likely pins.
    if missing:
        for net in sorted({n for c in patch["cells"] for n in c["pins"].values()}):
            if net in drivers and is_flop(drivers[net][1]) and split_bit(net)[0] in rtl_wires:
                module = drivers[net][0].split("/")[0]
                pins = [load for load in loads.get(net, []) if not load.endswith("/SCD")
                        and load.split("/")[0] != module]
                print(f"hint: loads of {net} outside {module}: {' '.join(pins)}")

    inputs = {}
    for cell in patch["cells"]:
        for pin, net in cell["pins"].items():
            if net.startswith("new:") or net in ("clock:clk", "tielo", "tiehi"):
                continue
            if net not in drivers and net not in ports and net not in loads:
                fail(f"{cell['name']}/{pin}: no net {net} in the netlist")
                continue
            meaning = meaning_a(net)
            if meaning is None:
                fail(f"{cell['name']}/{pin}: {net} is neither a register output, a port, a named wire of "
                     f"{level} nor the net that a reconnected pin leaves")
                continue
            inputs[net] = meaning

    targets = {}
    for key, (old, new, instance, cell, pin) in moved.items():
        if key in rtl_targets:
            base, bit = rtl_targets[key]
            if base not in rtl_wires:
                fail(f"reconnect {key}: {base} is no wire of {level}")
                continue
            targets[key] = (new, ("wire", base, bit, False))
        elif is_flop(cell) and pin == "D":
            register = register_of(instance)
            targets[key] = (new, ("next", register[0], register[1], stored_inverted(instance, cell)))
        else:
            base, bit = split_bit(old)
            if base not in rtl_wires:
                fail(f"reconnect {key}: its net {old} names no wire of {level}, so its new value is undefined")
                continue
            targets[key] = (new, ("wire", base, bit, False))

    # Every load of a re-driven wire outside its register's own module moves, scan inputs aside.
    for key, (new, meaning) in list(targets.items()):
        old = moved[key][0]
        if meaning[0] != "wire" or old not in drivers:
            continue
        driver_module = drivers[old][0].split("/")[0]
        for load in loads.get(old, []):
            instance, pin = load.rsplit("/", 1)
            if load in moved or pin == "SCD" or instance.split("/")[0] == driver_module:
                continue
            fail(f"{load} stays on {old}, which now carries the changed value")
    print(f"names: {len(inputs)} existing nets and {len(moved)} pins found in the netlist")
    stop_on_failures("the names")

    # RTL SIDES
    registers = {m[1] for m in inputs.values() if m[0] != "wire"} | {m[1] for n, m in targets.values() if m[0] != "wire"}
    wires_a = registers | {m[1] for m in inputs.values() if m[0] == "wire"}
    wires_b = registers | {m[1] for n, m in targets.values() if m[0] == "wire"}

    # A wire that a black box drives has no function on either side. It is cut into an input of
    # both, which holds because both sides take it from the same unchanged black box.
    driven = blackbox_outputs(os.path.join(arguments.rtl_a, level + ".v"),
                              [os.path.join(arguments.rtl_a, m + ".v") for m in blackboxes])
    cut = {m[1] for m in inputs.values() if m[0] == "wire" and m[1] in driven}
    for wire in sorted(cut):
        print(f"cut: {wire}, driven by black box output {driven[wire]}")
        if wire in wires_b - registers:
            fail(f"{wire} is both read and changed by the patch")
    ports_a = expose_rtl("rtl_a", [os.path.join(arguments.rtl_a, m + ".v") for m in modules],
                         [os.path.join(arguments.rtl_a, m + ".v") for m in blackboxes], level, wires_a - cut,
                         arguments.out, liberty, srams, cut)
    ports_b = expose_rtl("rtl_b", [os.path.join(arguments.rtl_b, m + ".v") for m in modules],
                         [os.path.join(arguments.rtl_b, m + ".v") for m in blackboxes], level, wires_b,
                         arguments.out, liberty, srams, cut)

    # The register that only stepping B has is the patch's flop.
    # Function temporaries carry the source path in their names and are left out.
    new_registers = sorted(p[:-2] for p in ports_b if p.endswith(".q") and p not in ports_a and "$" not in p)
    if len(new_registers) != len(flops):
        fail(f"stepping B adds registers {new_registers}, the patch has {len(flops)} flops")
        stop_on_failures("the registers")

    def port_bit(ports, name, bit):
        if name not in ports:
            fail(f"the RTL has no signal {name}")
            return None
        direction, width, offset = ports[name]
        if not 0 <= bit - offset < width:
            fail(f"{name}[{bit}] is outside the RTL signal")
            return None
        return f"{escape(name)}[{bit - offset}]"

    def signal(side, ports, meaning):
        kind, name, bit, inverted = meaning
        if kind == "wire":
            reference = port_bit(ports, name, bit)
        elif kind == "state":
            reference = port_bit(ports, name, bit)
        else:
            reference = port_bit(ports, name + ".d", bit)
        if reference is None:
            return "1'b0"
        return ("~" if inverted else "") + f"{side}_{reference}".replace(f"{side}_\\", f"\\{side}_")

    # WRAPPER
    lines = ["module eco_proof (output ok);"]
    shared = sorted({p for p, (d, w, o) in ports_a.items() if d == "input"} |
                    {p for p, (d, w, o) in ports_b.items() if d == "input"})
    for port in shared:
        width = (ports_a.get(port) or ports_b.get(port))[1]
        lines.append(f"  (* anyseq *) wire [{width - 1}:0] {escape('in_' + port)};")
    for side, side_ports in (("a", ports_a), ("b", ports_b)):
        for port, (direction, width, offset) in side_ports.items():
            if direction == "output":
                lines.append(f"  wire [{width - 1}:0] {escape(side + '_' + port)};")
        connections = []
        for port, (direction, width, offset) in side_ports.items():
            source = escape(("in_" if direction == "input" else side + "_") + port)
            connections.append(f"    .{escape(port)}({source})")
        lines.append(f"  rtl_{side} side_{side} (\n" + ",\n".join(connections) + "\n  );")
        # State inputs are the same variables on both sides, so their values are read back
        # through names of the side.
        for port, (direction, width, offset) in side_ports.items():
            if direction == "input":
                lines.append(f"  wire [{width - 1}:0] {escape(side + '_' + port)} = {escape('in_' + port)};")

    def net_expression(net):
        if net.startswith("new:"):
            return escape("patch_" + net[4:])
        if net == "tielo":
            return "1'b0"
        if net == "tiehi":
            return "1'b1"
        return signal("a", ports_a, inputs[net])

    for net in new_drivers:
        lines.append(f"  wire {escape('patch_' + net[4:])};")
    obligations = []
    for cell in patch["cells"]:
        pins = cell["pins"]
        if cell["kind"] == "flop":
            register = new_registers[0]
            state = port_bit(ports_b, register + ".q", 0)
            next_state = port_bit(ports_b, register + ".d", 0)
            lines.append(f"  // {cell['name']}: sg13g2_sdfrbp_1 in functional mode (SCE 0), state shared with {register}")
            q = f"b_{state}".replace("b_\\", "\\b_")
            if "Q" in pins:
                lines.append(f"  assign {net_expression(pins['Q'])} = {q};")
            if "Q_N" in pins:
                lines.append(f"  assign {net_expression(pins['Q_N'])} = ~{q};")
            flop_next = f"({net_expression(pins['RESET_B'])} & {net_expression(pins['D'])})"
            obligations.append((f"{cell['name']} next state against {register}", flop_next,
                                f"b_{next_state}".replace("b_\\", "\\b_")))
            continue
        master = MASTERS[cell["kind"]]
        connections = ", ".join(f".{pin}({net_expression(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {escape('cell_' + cell['name'])} ({connections});")
    for key, (new, meaning) in targets.items():
        obligations.append((f"{key} against {meaning[1]}[{meaning[2]}] of stepping B ({meaning[0]})",
                            net_expression(new), signal("b", ports_b, meaning)))
    for index, (label, gate, gold) in enumerate(obligations):
        lines.append(f"  // {label}")
        lines.append(f"  wire equal_{index} = ({gate}) == ({gold});")
    lines.append("  assign ok = " + " & ".join(f"equal_{i}" for i in range(len(obligations))) + ";")
    lines.append("endmodule")
    stop_on_failures("the wrapper")
    wrapper = os.path.join(arguments.out, "eco_proof.v")
    open(wrapper, "w").write("\n".join(lines) + "\n")

    # PROOF
    # Registers are matched by name and the logic between them is compared as combinational logic
    # (Formal Verification: Sequential Circuits, opening section). Every state is allowed, which
    # includes all states reachable from reset, so a pass also holds for the product machine of
    # both designs from reset (Analysis of Sequential Logic Using Finite State Machine
    # Representation in VLSI Design, section V).
    script = os.path.join(arguments.out, "eco_proof.ys")
    with open(script, "w") as stream:
        stream.write(f"read_liberty -ignore_miss_func {liberty}\n")
        for sram in srams:
            stream.write(f"read_liberty -lib {sram}\n")
        stream.write(f"read_rtlil {os.path.join(arguments.out, 'rtl_a.il')}\n")
        stream.write(f"read_rtlil {os.path.join(arguments.out, 'rtl_b.il')}\n")
        stream.write(f"read_verilog -sv {wrapper}\n")
        stream.write("hierarchy -top eco_proof\nflatten\nopt_clean -purge\n")
        stream.write("select -set cone w:ok %ci*\n")
        stream.write(f"tee -o {os.path.join(arguments.out, 'registers.txt')} select -list @cone t:$*dff* t:$*latch* %u t:$mem* %u %i\n")
        stream.write("delete @cone %n\n")
        stream.write("sat -prove ok 1 -show-public -verify eco_proof\n")
    log = os.path.join(arguments.out, "eco_proof.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    # The cones must run from state to next state: a register left inside them would be a free
    # variable of its own, not the shared state.
    registers = os.path.join(arguments.out, "registers.txt")
    left = open(registers).read().split() if os.path.exists(registers) else ["(no list written)"]
    if left:
        fail(f"{len(left)} registers remain inside the compared logic, {left[:3]}")
    proved = result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in open(log).read()
    for label, gate, gold in obligations:
        print(f"obligation: {label}")
    if not proved:
        fail(f"the patch is not equivalent to the RTL change, counterexample in {log}")
        stop_on_failures("the proof")
    print(f"PASS {arguments.patch}: {len(obligations)} outputs equal to the patched RTL for every state and input")


if __name__ == "__main__":
    main()
