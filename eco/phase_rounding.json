{
 "level": "scl_pipe",
 "cells": [
 {"name": "round_carry_1", "kind": "mux2", "pins": {"A0": "h_phase[0]", "A1": "u_hacc/cur_pos[9]", "S": "h_phase[0]", "X": "new:round_carry_1"}},
 {"name": "round_carry_2", "kind": "mux2", "pins": {"A0": "h_phase[1]", "A1": "new:round_carry_1", "S": "h_phase[1]", "X": "new:round_carry_2"}},
 {"name": "round_carry_3", "kind": "mux2", "pins": {"A0": "h_phase[2]", "A1": "new:round_carry_2", "S": "h_phase[2]", "X": "new:round_carry_3"}},
 {"name": "round_ones_23", "kind": "mux2", "pins": {"A0": "h_phase[3]", "A1": "h_phase[2]", "S": "h_phase[3]", "X": "new:round_ones_23"}},
 {"name": "round_carry_4", "kind": "mux2", "pins": {"A0": "new:round_ones_23", "A1": "new:round_carry_2", "S": "new:round_ones_23", "X": "new:round_carry_4"}},
 {"name": "round_ones_45", "kind": "mux2", "pins": {"A0": "h_phase[5]", "A1": "h_phase[4]", "S": "h_phase[5]", "X": "new:round_ones_45"}},
 {"name": "round_carry_5", "kind": "mux2", "pins": {"A0": "h_phase[4]", "A1": "new:round_carry_4", "S": "h_phase[4]", "X": "new:round_carry_5"}},
 {"name": "round_full", "kind": "mux2", "pins": {"A0": "new:round_ones_45", "A1": "new:round_carry_4", "S": "new:round_ones_45", "X": "new:round_full"}},
 {"name": "round_sum_0", "kind": "xor2", "pins": {"A": "h_phase[0]", "B": "u_hacc/cur_pos[9]", "X": "new:round_sum_0"}},
 {"name": "round_sum_1", "kind": "xor2", "pins": {"A": "h_phase[1]", "B": "new:round_carry_1", "X": "new:round_sum_1"}},
 {"name": "round_sum_2", "kind": "xor2", "pins": {"A": "h_phase[2]", "B": "new:round_carry_2", "X": "new:round_sum_2"}},
 {"name": "round_sum_3", "kind": "xor2", "pins": {"A": "h_phase[3]", "B": "new:round_carry_3", "X": "new:round_sum_3"}},
 {"name": "round_sum_4", "kind": "xor2", "pins": {"A": "h_phase[4]", "B": "new:round_carry_4", "X": "new:round_sum_4"}},
 {"name": "round_phase_0", "kind": "mux2", "pins": {"A0": "new:round_sum_0", "A1": "tiehi", "S": "new:round_full", "X": "new:round_phase_0"}},
 {"name": "round_phase_1", "kind": "mux2", "pins": {"A0": "new:round_sum_1", "A1": "tiehi", "S": "new:round_full", "X": "new:round_phase_1"}},
 {"name": "round_phase_2", "kind": "mux2", "pins": {"A0": "new:round_sum_2", "A1": "tiehi", "S": "new:round_full", "X": "new:round_phase_2"}},
 {"name": "round_phase_3", "kind": "mux2", "pins": {"A0": "new:round_sum_3", "A1": "tiehi", "S": "new:round_full", "X": "new:round_phase_3"}},
 {"name": "round_phase_4", "kind": "mux2", "pins": {"A0": "new:round_sum_4", "A1": "tiehi", "S": "new:round_full", "X": "new:round_phase_4"}},
 {"name": "round_phase_5", "kind": "mux2", "pins": {"A0": "h_phase[5]", "A1": "new:round_carry_5", "S": "new:round_carry_5", "X": "new:round_phase_5"}}
 ],
 "reconnect": [
 {"pin": "u_coef/_60_/A_N", "net": "new:round_phase_0"},
 {"pin": "u_coef/hold7398/A", "net": "new:round_phase_1"},
 {"pin": "u_coef/hold7395/A", "net": "new:round_phase_2"},
 {"pin": "u_coef/hold7404/A", "net": "new:round_phase_3"},
 {"pin": "u_coef/hold7409/A", "net": "new:round_phase_4"},
 {"pin": "u_coef/_39_/A", "net": "new:round_phase_5"}
 ]
}
