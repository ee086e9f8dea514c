# The 128-point run at 1.92 MS/s holds a single dwell. Its power is taken
# from the release of rst_n to the end of the run, so the register set-up
# before the hop and the drain after the last symbol count too. The bench
# prints no figure for that window, so its start is a fixed time.
[power]
workload = "test=size128"
from_ns = 95.947

# Release 1.4 brings the 1.92 MS/s run from 6.94 mW (release 1.3) to at most
# 5.0 mW by clock gating, in release 1.3's slot.
[[goal]]
figure = "power_mw"
max = 5.0
