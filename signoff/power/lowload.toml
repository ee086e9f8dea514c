# The 128-point run at 1.92 MS/s holds a single dwell. Its power is taken
# from the release of rst_n to the end of the run, so the register set-up
# before the hop and the drain after the last symbol count too. The bench
# prints no figure for that window, so its start is a fixed time.
[power]
workload = "test=size128"
from_ns = 95.947
