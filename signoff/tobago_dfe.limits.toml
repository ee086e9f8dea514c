# Tobago-DFE block limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the planned 32,000 instances

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times peak power, judged at the workload's own power

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 stays the chip's

[timing]
max_delay_ns = 8.138               # a crossing or asynchronous input settles within one core period

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.138                  # 122.88 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0                   # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.25]

# PORTS

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["hop_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 10.0]             # a fifth of the 50 ns shift period each way
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS

[[goal]]
figure = "bench_fft_cycles"        # FIGURE fft_cycles: butterfly issue cycles of one 256-point transform
max = 1024                         # one radix-2 butterfly, chosen from the first synthesis count

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 53% utilization at 1.5:1
max = 2846206                      # die 2057.28 x 1383.48 um, core 2037.12 x 1360.80 um
