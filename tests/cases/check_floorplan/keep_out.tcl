set macro_halo 12.0
