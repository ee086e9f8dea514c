include = ["signoff/tobago_dfe.limits.toml", "signoff/power/${power_window}.toml"]
design = "design.json"

[vars]
power_window = "peak"  # or lowload, for the 1.92 MS/s run

[files]
synth = "build/synth/tobago_dfe.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# COMPACT DERIVATIVE
# Releases 1.7 and 1.8 lay the block out in a smaller outline. The
# specification's outline stays 2,846,206 um2 (the limits); this goal is the
# derivative's own.
[[goal]]
figure = "die_area_um2"
max = 2400000

# Release 1.8 lays new RTL out in release 1.7's outline: the ports, the pin
# shapes and the die and core stay, while the cells and the wires are new.
[frozen]
start = "build/start/start.def"
keep = ["ports", "pins", "outline"]
reason = "release 1.8 mends three RTL faults and is laid out afresh in release 1.7's outline, so it keeps 1.7's ports, pin shapes, die and core, and the placement, the clock tree and the wires are new"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS BEYOND THE LIMITS
# The specification budgets the functional ports in func and the scan ports
# in shift only. The functional ports keep their budgets while shifting, and
# the idle scan ports keep a fifth of their chain's period in func, so that
# every port stays timed in both modes.

[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["hop_*"]
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-stage reset synchronizers on each clock that they reach"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset pin from the port and holds it still while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.transfer_idle", "u_reg_bridge.core_ack", "u_reg_bridge.core_busy_n"]
reason = "the bridge's own handshake levels, each into a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.payload_write", "u_reg_bridge.payload_address", "u_reg_bridge.payload_data"]
reason = "held by the port side from before the request rises until the core has answered, and loaded in the core only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_read_data"]
reason = "held by the core while its acknowledge is high, and loaded on the port side only once the synchronized acknowledge is seen"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after the first global placement"

# POWER

[power]
# The five taps of each rail on TopMetal1: near each core corner and at the
# centre, as the grid stage writes them to build/pnr/taps.txt.
sources.VDD = [["TopMetal1", 46.80, 16.34], ["TopMetal1", 1846.80, 16.34], ["TopMetal1", 46.80, 1246.18], ["TopMetal1", 1846.80, 1246.18], ["TopMetal1", 946.80, 631.26]]
sources.VSS = [["TopMetal1", 21.80, 16.34], ["TopMetal1", 1871.80, 16.34], ["TopMetal1", 21.80, 1246.18], ["TopMetal1", 1871.80, 1246.18], ["TopMetal1", 971.80, 631.26]]
# The workload and its window are set in signoff/power/, one file for each
# load, and power_window picks one.

# Release 1.1 brings the peak window's power from 35.98 mW (release 1.0) to
# at most 30.0 mW by clock gating, at the 1.0 outline and targets.
[[goal]]
figure = "power_mw"
max = 30.0

# HAND-OFF VIEWS
# The committed abstract, timing models and scan chain order, as make views
# writes them from the final layout.

[[rebuilt]]
committed = "views/tobago_dfe.lef"
built = "build/views/tobago_dfe.lef"

[[rebuilt]]
committed = "views/tobago_dfe_*.lib"
built = "build/views/tobago_dfe_*.lib"

[[rebuilt]]
committed = "views/tobago_dfe_scan_chains.txt"
built = "build/views/tobago_dfe_scan_chains.txt"

# FAULTS
[[fault]]
patch = "tests/faults/no_symbol_step.patch"
fails = "bench:run/test=offcentre"
