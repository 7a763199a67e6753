#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_prove  # noqa: E402

# RULES OF ERROR[8]
# Each rule holds in every state and for every input, with rst_n released unless it says otherwise.
# A set meets a clear, or a read meets a set, only inside one clk cycle, which the bench cannot
# place from the ports, so these cycle rules are proved on the RTL.
RULES = [
    ("a set wins over a clear in the same cycle",
     "!reset_n || !starve || next_flag"),
    ("a clear without a set clears",
     "!reset_n || starve || !(error_write && write_data[8]) || !next_flag"),
    ("without a set or a clear the flag holds",
     "!reset_n || starve || (error_write && write_data[8]) || next_flag == flag"),
    ("a read of ERROR takes the flag as it is in its cycle, before a set in that cycle",
     "!(execute && address == 10'd9) || next_read_8 == flag"),
    ("rst_n clears the flag",
     "reset_n || !next_flag"),
    ("no set while an accepted beat is on its way to the stores",
     "!reset_n || drained || flag || !next_flag"),
    ("no set outside an input frame",
     "!reset_n || in_frame || flag || !next_flag"),
    ("no set while the source offers a beat",
     "!reset_n || idle || flag || !next_flag"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--modules", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    os.makedirs(arguments.out, exist_ok=True)

    wires = {"u_regs.underrun", "u_regs.fetch_starved", "u_regs.error_write", "u_regs.wdata", "u_regs.execute",
             "u_regs.address", "u_regs.read_data", "u_regs.input_drained", "u_regs.write_active",
             "u_regs.input_idle", "clk_rst_n"}
    files = [os.path.join(arguments.rtl, module + ".v") for module in arguments.modules.split()]
    # The pipes are black boxes, so their starvation outputs are free inputs here.
    ports = eco_prove.expose_rtl("rtl_b", files, [os.path.join(arguments.rtl, "scl_pipe.v")], "pawpaw_scl",
                                 wires, arguments.out, liberty, [], cut={"st_starve_left", "st_starve_right"})
    eco_prove.stop_on_failures("the RTL")

    # WRAPPER
    esc = eco_prove.escape
    lines = ["module flag_rules (output ok);"]
    for port, (direction, width, offset) in ports.items():
        attribute = "(* anyseq *) " if direction == "input" else ""
        lines.append(f"  {attribute}wire [{width - 1}:0] {esc('side_' + port)};")
    connections = ",\n".join(f"    .{esc(port)}({esc('side_' + port)})" for port in ports)
    lines.append(f"  rtl_b side (\n{connections}\n  );")
    lines += [
        f"  wire reset_n = {esc('side_clk_rst_n')};",
        f"  wire starve = {esc('side_u_regs.fetch_starved')};",
        f"  wire drained = {esc('side_u_regs.input_drained')};",
        f"  wire in_frame = {esc('side_u_regs.write_active')};",
        f"  wire idle = {esc('side_u_regs.input_idle')};",
        f"  wire error_write = {esc('side_u_regs.error_write')};",
        f"  wire [31:0] write_data = {esc('side_u_regs.wdata')};",
        f"  wire execute = {esc('side_u_regs.execute')};",
        f"  wire [9:0] address = {esc('side_u_regs.address')};",
        f"  wire flag = {esc('side_u_regs.underrun')};",
        f"  wire next_flag = {esc('side_u_regs.underrun.d')};",
        f"  wire next_read_8 = {esc('side_u_regs.read_data.d')}[8];",
    ]
    for index, (label, expression) in enumerate(RULES):
        lines.append(f"  // {label}")
        lines.append(f"  wire rule_{index} = {expression};")
    lines.append("  assign ok = " + " & ".join(f"rule_{i}" for i in range(len(RULES))) + ";")
    lines.append("endmodule")
    wrapper = os.path.join(arguments.out, "flag_rules.v")
    open(wrapper, "w").write("\n".join(lines) + "\n")

    # PROOF, ONE RULE AT A TIME
    failed = 0
    for index, (label, expression) in enumerate(RULES):
        script = os.path.join(arguments.out, f"rule_{index}.ys")
        log = os.path.join(arguments.out, f"rule_{index}.log")
        with open(script, "w") as stream:
            stream.write(f"read_liberty -lib {liberty}\n")
            stream.write(f"read_rtlil {os.path.join(arguments.out, 'rtl_b.il')}\n")
            stream.write(f"read_verilog -sv {wrapper}\n")
            stream.write("hierarchy -top flag_rules\nflatten\nopt_clean -purge\n")
            stream.write(f"select -set cone w:rule_{index} %ci*\n")
            stream.write(f"tee -o {log}.registers select -list @cone t:$*dff* t:$*latch* %u t:$mem* %u %i\n")
            stream.write("delete @cone %n\n")
            stream.write(f"sat -prove rule_{index} 1 -verify flag_rules\n")
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
        proved = result.returncode == 0 and "SUCCESS!" in open(log).read()
        # A register left inside the rule's logic would be a free variable of its own.
        if proved and open(log + ".registers").read().split():
            proved = False
        print(f"{'PASS' if proved else 'FAIL'} {label}" + ("" if proved else f", counterexample in {log}"))
        failed += not proved
    if failed:
        print(f"flag_rules: {failed} of {len(RULES)} rules fail on {arguments.rtl}")
        sys.exit(1)
    print(f"flag_rules: all {len(RULES)} rules hold on {arguments.rtl}")


if __name__ == "__main__":
    main()
