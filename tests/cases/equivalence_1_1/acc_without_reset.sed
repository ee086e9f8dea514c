/u_nco\.acc\[0\]\$_DFF/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
