# Power, IR and current density are taken over the busiest window of the
# workload: from the hop in the cycle after a CRS symbol's last sample to that
# symbol's last beat, with all twelve SRAMs at work.
[power]
workload = "test=workload"
from_ns = "burst_from_ns"
to_ns = "burst_to_ns"
