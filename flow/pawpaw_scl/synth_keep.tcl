# SEAM REGISTER WITH A CONSTANT BIT
# Bit 0 of scl_seam's h_last_left is always loaded with 1 and has no reset, so Yosys folds the
# register into a tie cell, and the pipe inputs that it drives differ from the RTL until the first
# line is set up. A start value of 0 on that bit, which no cell carries into the netlist, keeps
# the register.
select -assert-count 1 {*scl_seam*/w:h_last_left}
setattr -set init 11'bxxxxxxxxxx0 {*scl_seam*/w:h_last_left}
