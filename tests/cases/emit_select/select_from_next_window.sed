s/assign select\[3\*t+2:3\*t\] = {cur_whi\[1:0\], 1'b1} - clamped\[2:0\];/assign select[3*t+2:3*t] = {next_whi[1:0], 1'b1} - clamped[2:0];/
