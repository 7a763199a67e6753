{
 "level": "scl_pipe",
 "cells": [
 {"name": "round_carry_1", "kind": "mux2", "pins": {"A0": "q:u_hacc/cur_pos[10]", "A1": "q:u_hacc/cur_pos[9]", "S": "q:u_hacc/cur_pos[10]", "X": "new:round_carry_1"}},
 {"name": "round_carry_2", "kind": "mux2", "pins": {"A0": "q:u_hacc/cur_pos[11]", "A1": "new:round_carry_1", "S": "q:u_hacc/cur_pos[11]", "X": "new:round_carry_2"}},
 {"name": "round_carry_3", "kind": "mux2", "pins": {"A0": "q:u_hacc/cur_pos[12]", "A1": "new:round_carry_2", "S": "q:u_hacc/cur_pos[12]", "X": "new:round_carry_3"}},
 {"name": "round_ones_23", "kind": "mux2", "pins": {"A0": "q:u_hacc/cur_pos[13]", "A1": "q:u_hacc/cur_pos[12]", "S": "q:u_hacc/cur_pos[13]", "X": "new:round_ones_23"}},
 {"name": "round_carry_4", "kind": "mux2", "pins": {"A0": "new:round_ones_23", "A1": "new:round_carry_2", "S": "new:round_ones_23", "X": "new:round_carry_4"}},
 {"name": "round_ones_45", "kind": "mux2", "pins": {"A0": "q:u_hacc/cur_pos[15]", "A1": "q:u_hacc/cur_pos[14]", "S": "q:u_hacc/cur_pos[15]", "X": "new:round_ones_45"}},
 {"name": "round_carry_5", "kind": "mux2", "pins": {"A0": "q:u_hacc/cur_pos[14]", "A1": "new:round_carry_4", "S": "q:u_hacc/cur_pos[14]", "X": "new:round_carry_5"}},
 {"name": "round_sum_0", "kind": "xor2", "pins": {"A": "q:u_hacc/cur_pos[10]", "B": "q:u_hacc/cur_pos[9]", "X": "new:round_sum_0"}},
 {"name": "round_sum_1", "kind": "xor2", "pins": {"A": "q:u_hacc/cur_pos[11]", "B": "new:round_carry_1", "X": "new:round_sum_1"}},
 {"name": "round_sum_2", "kind": "xor2", "pins": {"A": "q:u_hacc/cur_pos[12]", "B": "new:round_carry_2", "X": "new:round_sum_2"}},
 {"name": "round_sum_3", "kind": "xor2", "pins": {"A": "q:u_hacc/cur_pos[13]", "B": "new:round_carry_3", "X": "new:round_sum_3"}},
 {"name": "round_sum_4", "kind": "xor2", "pins": {"A": "q:u_hacc/cur_pos[14]", "B": "new:round_carry_4", "X": "new:round_sum_4"}},
 {"name": "round_phase_0", "kind": "mux2", "pins": {"A0": "new:round_sum_0", "A1": "new:round_sum_0", "S": "new:round_sum_0", "X": "new:round_phase_0"}},
 {"name": "round_phase_1", "kind": "mux2", "pins": {"A0": "new:round_sum_1", "A1": "new:round_sum_1", "S": "new:round_sum_1", "X": "new:round_phase_1"}},
 {"name": "round_phase_2", "kind": "mux2", "pins": {"A0": "new:round_sum_2", "A1": "new:round_sum_2", "S": "new:round_sum_2", "X": "new:round_phase_2"}},
 {"name": "round_phase_3", "kind": "mux2", "pins": {"A0": "new:round_sum_3", "A1": "new:round_sum_3", "S": "new:round_sum_3", "X": "new:round_phase_3"}},
 {"name": "round_phase_4", "kind": "mux2", "pins": {"A0": "new:round_sum_4", "A1": "new:round_sum_4", "S": "new:round_sum_4", "X": "new:round_phase_4"}},
 {"name": "round_phase_5", "kind": "xor2", "pins": {"A": "q:u_hacc/cur_pos[15]", "B": "new:round_carry_5", "X": "new:round_phase_5"}}
 ],
 "reconnect": [
 {"loads": "q:u_hacc/cur_pos[10]", "within": "u_coef", "count": 1, "rtl": "h_phase[0]", "net": "new:round_phase_0"},
 {"loads": "q:u_hacc/cur_pos[11]", "within": "u_coef", "count": 1, "rtl": "h_phase[1]", "net": "new:round_phase_1"},
 {"loads": "q:u_hacc/cur_pos[12]", "within": "u_coef", "count": 1, "rtl": "h_phase[2]", "net": "new:round_phase_2"},
 {"loads": "q:u_hacc/cur_pos[13]", "within": "u_coef", "count": 1, "rtl": "h_phase[3]", "net": "new:round_phase_3"},
 {"loads": "q:u_hacc/cur_pos[14]", "within": "u_coef", "count": 1, "rtl": "h_phase[4]", "net": "new:round_phase_4"},
 {"loads": "q:u_hacc/cur_pos[15]", "within": "u_coef", "count": 1, "rtl": "h_phase[5]", "net": "new:round_phase_5"}
 ]
}
