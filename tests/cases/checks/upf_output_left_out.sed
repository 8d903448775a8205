s/ tc_valid 1 / /
