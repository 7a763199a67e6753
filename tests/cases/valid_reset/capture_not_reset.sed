/^      valid_capture <= 1'b0;$/d
