{
  "level": "pawpaw_scl",
  "cells": [
    {"name": "probe_parity", "kind": "xor2", "pins": {"A": "u_regs/starve_live", "B": "u_regs/error[0]", "X": "new:probe_parity"}},
    {"name": "probe_state", "kind": "flop", "pins": {"D": "new:probe_parity", "CLK": "clock:clk", "RESET_B": "clk_rst_n", "Q": "new:probe_state"}},
    {"name": "probe_invert", "kind": "inv", "pins": {"A": "u_regs/starve_live", "Y": "new:probe_live_n"}},
    {"name": "probe_restore", "kind": "inv", "pins": {"A": "new:probe_live_n", "Y": "new:probe_live"}}
  ],
  "reconnect": [
    {"pin": "u_regs/_1841_/A", "net": "new:probe_live"}
  ]
}
