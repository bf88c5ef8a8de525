set die_size {283.392 194.400}
