{
  "level": "scl_pipe",
  "cells": [
    {"name": "probe_parity", "kind": "xor2", "pins": {"A": "h_phase[0]", "B": "h_phase[1]", "X": "new:probe_parity"}},
    {"name": "probe_state", "kind": "flop", "pins": {"D": "new:probe_parity", "CLK": "clock:clk", "Q": "new:probe_state"}},
    {"name": "probe_invert", "kind": "inv", "pins": {"A": "h_phase[5]", "Y": "new:probe_phase_n"}},
    {"name": "probe_select", "kind": "mux2", "pins": {"A0": "new:probe_phase_n", "A1": "h_phase[4]", "S": "tielo", "X": "new:probe_phase_held"}},
    {"name": "probe_restore", "kind": "inv", "pins": {"A": "new:probe_phase_held", "Y": "new:probe_phase"}}
  ],
  "reconnect": [
    {"pin": "u_coef/_39_/A", "net": "new:probe_phase"}
  ]
}
