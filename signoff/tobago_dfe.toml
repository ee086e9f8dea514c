include = ["signoff/tobago_dfe.limits.toml", "signoff/power/${power_window}.toml"]
design = "design.json"

[vars]
power_window = "peak"  # or lowload, for the 1.92 MS/s run

[files]
synth = "build/synth/tobago_dfe.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# METAL-ONLY PATCH
# Release 1.6 is release 1.5's final layout, rebuilt from its commit, with
# the command error flag wired from spare cells on metal alone. Every cell
# keeps its master and place, and the grid's layers above Metal5 stay as
# released. The used spare flop leaves its fine gate's tree for a leaf net of
# clk, and the three pads that balanced it on that tree keep their places
# with their outputs open, so they no longer reach a sink.
[frozen]
start = "build/start/start.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_7_2_dfrbpq_0", "clock_spare_pad_77033", "clock_spare_pad_87034", "clock_spare_pad_97035"]
reason = "release 1.6 is a metal-only change of release 1.5: the command error flag is the spare flop spare_7_2_dfrbpq_0, moved by metal from its fine gate's tree onto the leaf net of STATUS bit 1 so that it sees every clk edge, and the three clock_spare_pad buffers that padded it on the old tree stay placed with their outputs open, which leaves them without a sink (runs/eco_patch.rst, Clock tree)"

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
sources.VDD = [["TopMetal1", 78.64, 16.34], ["TopMetal1", 2028.64, 16.34], ["TopMetal1", 78.64, 1367.14], ["TopMetal1", 2028.64, 1367.14], ["TopMetal1", 1028.64, 691.74]]
sources.VSS = [["TopMetal1", 53.64, 16.34], ["TopMetal1", 2003.64, 16.34], ["TopMetal1", 53.64, 1367.14], ["TopMetal1", 2003.64, 1367.14], ["TopMetal1", 1053.64, 691.74]]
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
