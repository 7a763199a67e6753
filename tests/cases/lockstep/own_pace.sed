s/^  assign k_max = (k_own > k_partner) ? k_own : k_partner;/  assign k_max = k_own;/
