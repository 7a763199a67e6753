s/^  parameter HTAPS = 4$/  parameter HTAPS = 6/
