/u_regs\.symbols_stored\[[0-9]*\]\$_DFF/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
