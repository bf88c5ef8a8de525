/^  PIN hit_valid$/,/^  END hit_valid$/d
