{
 "level": "pawpaw_scl",
 "cells": [
 {"name": "probe_parity", "kind": "xor2", "pins": {"A": "q:u_regs/starve_live", "B": "q:u_regs/error[0]", "X": "new:probe_parity"}},
 {"name": "probe_state", "kind": "flop", "pins": {"D": "new:probe_parity", "CLK": "clock:clk", "RESET_B": "clk_rst_n", "Q": "new:probe_state"}},
 {"name": "probe_invert", "kind": "inv", "pins": {"A": "q:u_regs/starve_live", "Y": "new:probe_live_n"}},
 {"name": "probe_restore", "kind": "inv", "pins": {"A": "new:probe_live_n", "Y": "new:probe_live"}}
 ],
 "reconnect": [
 {"loads": "q:u_regs/starve_live", "within": "u_regs", "count": 1, "rtl": "starve_live", "net": "new:probe_live"}
 ]
}
