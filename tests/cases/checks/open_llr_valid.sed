# The llr_valid register loses its data input, so the output stays unknown through every reset.
/u_sova\/llr_valid\$_DFF_P_ /,/;/ s/\.D([^)]*)/.D(1'bx)/
