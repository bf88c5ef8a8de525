set scan_chains 12
