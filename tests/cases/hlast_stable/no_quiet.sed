s/^  wire both_idle = idle_left & idle_right & (quiet == 3'd0);/  wire both_idle = idle_left \& idle_right;/
