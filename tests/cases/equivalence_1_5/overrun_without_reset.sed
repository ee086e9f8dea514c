/u_regs\.sample_overrun\$_DFF/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
