s/^  wire execute = capture_pending & ~(coef_write & cw_valid);$/  wire execute = capture_pending;/
