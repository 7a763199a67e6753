{
 "level": "pawpaw_scl",
 "cells": [
 {"name": "underrun_zero_12", "kind": "nor2", "pins": {"A": "q:u_regs/address[1]", "B": "b:u_regs/address[2]", "Y": "new:underrun_zero_12"}},
 {"name": "underrun_zero_45", "kind": "nor2", "pins": {"A": "q:u_regs/address[4]", "B": "q:u_regs/address[5]", "Y": "new:underrun_zero_45"}},
 {"name": "underrun_zero_67", "kind": "nor2", "pins": {"A": "q:u_regs/address[6]", "B": "q:u_regs/address[7]", "Y": "new:underrun_zero_67"}},
 {"name": "underrun_zero_89", "kind": "nor2", "pins": {"A": "q:u_regs/address[8]", "B": "q:u_regs/address[9]", "Y": "new:underrun_zero_89"}},
 {"name": "underrun_low_n", "kind": "nand2", "pins": {"A": "new:underrun_zero_12", "B": "new:underrun_zero_45", "Y": "new:underrun_low_n"}},
 {"name": "underrun_high_n", "kind": "nand2", "pins": {"A": "new:underrun_zero_67", "B": "new:underrun_zero_89", "Y": "new:underrun_high_n"}},
 {"name": "underrun_zeros", "kind": "nor2", "pins": {"A": "new:underrun_low_n", "B": "new:underrun_high_n", "Y": "new:underrun_zeros"}},
 {"name": "underrun_ones_n", "kind": "nand2", "pins": {"A": "q:u_regs/address[0]", "B": "q:u_regs/address[3]", "Y": "new:underrun_ones_n"}},
 {"name": "underrun_pending_n", "kind": "nand2", "pins": {"A": "q:u_regs/capture_pending", "B": "new:underrun_zeros", "Y": "new:underrun_pending_n"}},
 {"name": "underrun_select", "kind": "nor2", "pins": {"A": "new:underrun_ones_n", "B": "new:underrun_pending_n", "Y": "new:underrun_select"}},
 {"name": "underrun_write_n", "kind": "nand2", "pins": {"A": "q:u_regs/write", "B": "q:u_regs/wdata[8]", "Y": "new:underrun_write_n"}},
 {"name": "underrun_write", "kind": "inv", "pins": {"A": "new:underrun_write_n", "Y": "new:underrun_write"}},
 {"name": "underrun_hold", "kind": "a21oi", "pins": {"A1": "new:underrun_select", "A2": "new:underrun_write", "B1": "new:underrun_flag_n", "Y": "new:underrun_hold"}},
 {"name": "underrun_count_01", "kind": "nor2", "pins": {"A": "q:u_split/pipe_buffer[0].count[0]", "B": "q:u_split/pipe_buffer[0].count[1]", "Y": "new:underrun_count_01"}},
 {"name": "underrun_count_2x", "kind": "nor2", "pins": {"A": "q:u_split/pipe_buffer[0].count[2]", "B": "q:u_split/pipe_buffer[1].count[0]", "Y": "new:underrun_count_2x"}},
 {"name": "underrun_count_12", "kind": "nor2", "pins": {"A": "q:u_split/pipe_buffer[1].count[1]", "B": "q:u_split/pipe_buffer[1].count[2]", "Y": "new:underrun_count_12"}},
 {"name": "underrun_credits", "kind": "nor2", "pins": {"A": "q:u_split/pipe_buffer[0].credits[2]", "B": "q:u_split/pipe_buffer[1].credits[2]", "Y": "new:underrun_credits"}},
 {"name": "underrun_calm_n", "kind": "nor2", "pins": {"A": "d:u_regs/starve_left", "B": "d:u_regs/starve_right", "Y": "new:underrun_calm_n"}},
 {"name": "underrun_empty_a_n", "kind": "nand2", "pins": {"A": "new:underrun_count_01", "B": "new:underrun_count_2x", "Y": "new:underrun_empty_a_n"}},
 {"name": "underrun_empty_b_n", "kind": "nand2", "pins": {"A": "new:underrun_count_12", "B": "new:underrun_credits", "Y": "new:underrun_empty_b_n"}},
 {"name": "underrun_frame_n", "kind": "nand2", "pins": {"A": "q:u_vin/input_idle", "B": "q:u_split/write_active", "Y": "new:underrun_frame_n"}},
 {"name": "underrun_drained", "kind": "nor2", "pins": {"A": "new:underrun_empty_a_n", "B": "new:underrun_empty_b_n", "Y": "new:underrun_drained"}},
 {"name": "underrun_open", "kind": "nor2", "pins": {"A": "new:underrun_frame_n", "B": "new:underrun_calm_n", "Y": "new:underrun_open"}},
 {"name": "underrun_set", "kind": "mux2", "pins": {"A0": "tielo", "A1": "new:underrun_drained", "S": "new:underrun_open", "X": "new:underrun_set"}},
 {"name": "underrun_next", "kind": "mux2", "pins": {"A0": "new:underrun_hold", "A1": "tiehi", "S": "new:underrun_set", "X": "new:underrun_next"}},
 {"name": "underrun_flag", "kind": "flop", "pins": {"D": "new:underrun_next", "CLK": "clock:clk", "RESET_B": "clk_rst_n", "Q": "new:u_regs/underrun", "Q_N": "new:underrun_flag_n"}},
 {"name": "underrun_read", "kind": "mux2", "pins": {"A0": "d:u_regs/read_data[8]", "A1": "new:u_regs/underrun", "S": "new:underrun_select", "X": "new:underrun_read"}}
 ],
 "reconnect": [
 {"pin": "d:u_regs/read_data[8]", "net": "new:underrun_read"}
 ]
}
