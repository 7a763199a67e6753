{
 "level": "scl_pipe",
 "cells": [
 {"name": "probe_parity", "kind": "xor2", "pins": {"A": "q:u_hacc/cur_pos[10]", "B": "q:u_hacc/cur_pos[11]", "X": "new:probe_parity"}},
 {"name": "probe_state", "kind": "flop", "pins": {"D": "new:probe_parity", "CLK": "clock:clk", "Q": "new:probe_state"}},
 {"name": "probe_invert", "kind": "inv", "pins": {"A": "q:u_hacc/cur_pos[15]", "Y": "new:probe_phase_n"}},
 {"name": "probe_select", "kind": "mux2", "pins": {"A0": "new:probe_phase_n", "A1": "q:u_hacc/cur_pos[14]", "S": "tielo", "X": "new:probe_phase_held"}},
 {"name": "probe_restore", "kind": "inv", "pins": {"A": "new:probe_phase_held", "Y": "new:probe_phase"}}
 ],
 "reconnect": [
 {"loads": "q:u_hacc/cur_pos[15]", "within": "u_coef", "count": 1, "rtl": "h_phase[5]", "net": "new:probe_phase"}
 ]
}
