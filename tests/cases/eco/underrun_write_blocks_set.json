{
 "level": "pawpaw_scl",
 "cells": [
 {"name": "underrun_zero_12", "kind": "nor2", "pins": {"A": "u_regs/address[1]", "B": "u_regs/address[2]", "Y": "new:underrun_zero_12"}},
 {"name": "underrun_zero_45", "kind": "nor2", "pins": {"A": "u_regs/address[4]", "B": "u_regs/address[5]", "Y": "new:underrun_zero_45"}},
 {"name": "underrun_zero_67", "kind": "nor2", "pins": {"A": "u_regs/address[6]", "B": "u_regs/address[7]", "Y": "new:underrun_zero_67"}},
 {"name": "underrun_zero_89", "kind": "nor2", "pins": {"A": "u_regs/address[8]", "B": "u_regs/address[9]", "Y": "new:underrun_zero_89"}},
 {"name": "underrun_low_n", "kind": "nand2", "pins": {"A": "new:underrun_zero_12", "B": "new:underrun_zero_45", "Y": "new:underrun_low_n"}},
 {"name": "underrun_high_n", "kind": "nand2", "pins": {"A": "new:underrun_zero_67", "B": "new:underrun_zero_89", "Y": "new:underrun_high_n"}},
 {"name": "underrun_zeros", "kind": "nor2", "pins": {"A": "new:underrun_low_n", "B": "new:underrun_high_n", "Y": "new:underrun_zeros"}},
 {"name": "underrun_ones_n", "kind": "nand2", "pins": {"A": "u_regs/address[0]", "B": "u_regs/address[3]", "Y": "new:underrun_ones_n"}},
 {"name": "underrun_pending_n", "kind": "nand2", "pins": {"A": "u_regs/capture_pending", "B": "new:underrun_zeros", "Y": "new:underrun_pending_n"}},
 {"name": "underrun_select", "kind": "nor2", "pins": {"A": "new:underrun_ones_n", "B": "new:underrun_pending_n", "Y": "new:underrun_select"}},
 {"name": "underrun_write_n", "kind": "nand2", "pins": {"A": "u_regs/write", "B": "u_regs/wdata[8]", "Y": "new:underrun_write_n"}},
 {"name": "underrun_write", "kind": "inv", "pins": {"A": "new:underrun_write_n", "Y": "new:underrun_write"}},
 {"name": "underrun_hold", "kind": "a21oi", "pins": {"A1": "new:underrun_select", "A2": "new:underrun_write", "B1": "new:underrun_flag_n", "Y": "new:underrun_hold"}},
 {"name": "underrun_set_hold", "kind": "a21oi", "pins": {"A1": "u_regs/starve_live", "A2": "new:underrun_write_n", "B1": "tielo", "Y": "new:underrun_set_blocked"}},
 {"name": "underrun_set_keep", "kind": "inv", "pins": {"A": "new:underrun_set_blocked", "Y": "new:underrun_set_hold"}},
 {"name": "underrun_next_n", "kind": "nor2", "pins": {"A": "new:underrun_hold", "B": "new:underrun_set_hold", "Y": "new:underrun_next_n"}},
 {"name": "underrun_next", "kind": "inv", "pins": {"A": "new:underrun_next_n", "Y": "new:underrun_next"}},
 {"name": "underrun_flag", "kind": "flop", "pins": {"D": "new:underrun_next", "CLK": "clock:clk", "RESET_B": "clk_rst_n", "Q_N": "new:underrun_flag_n"}},
 {"name": "underrun_flag_read", "kind": "inv", "pins": {"A": "new:underrun_flag_n", "Y": "new:underrun_flag_read"}},
 {"name": "underrun_read", "kind": "mux2", "pins": {"A0": "u_regs/_0281_", "A1": "new:underrun_flag_read", "S": "new:underrun_select", "X": "new:underrun_read"}}
 ],
 "reconnect": [
 {"pin": "u_regs/read_data[8]$_SDFFCE_PN0P_/D", "net": "new:underrun_read"}
 ]
}
