include = "signoff/viterbo_spe_compact_meco.limits.toml"
design = "build/meco/design.json"
patience = 3

# Revision 1 of the compact derivative: the patched RTL, its synthesis
# netlist, and the compact database after the metal-only ECO
[vars]
meco_db = "build/meco/final"

[files]
synth = "build/meco/synth/viterbo_spe.v"
def = "$meco_db.def"
gds = "$meco_db.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/viterbo_spe.sdc"]
vars = { CLOCK_PERIOD = "8.3333" }

[[mode]]
name = "shift"
sdc = ["constraints/viterbo_spe.sdc"]

# ECO
# Wires and vias on Metal1 to Metal3 change, nothing else.
[frozen]
start = "build/compact/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["Metal4", "Via3", "Metal5", "Via4", "TopMetal1", "TopVia1"]
reason = "revision 1 is a metal-only change on the released compact database: spare gates are wired on Metal1 to Metal3 with Via1 and Via2, and every cell, pin, the outline, the clock tree and the upper layers stay as released"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched by location after global placement"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assert, release through the two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer so that the reset is controlled from the pin during scan"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["mc_data[0]", "mc_data[1]"]
reason = "spare bits of the member command, zero by the interface"

[[allow]]
what = "unread_input"
names = ["hc_data[64]", "hc_data[65]", "hc_data[66]", "hc_data[67]", "hc_data[68]", "hc_data[69]", "hc_data[70]", "hc_data[71]", "hc_data[72]", "hc_data[73]", "hc_data[74]", "hc_data[75]", "hc_data[76]", "hc_data[77]", "hc_data[78]", "hc_data[79]", "hc_data[90]", "hc_data[91]", "hc_data[92]", "hc_data[93]"]
reason = "reserved bits of the host command, which the interface ignores"

# POWER
[power]
# the workload run at the derivative's period
workload = "test=workload +period_ns=8.3333"

# COVERAGE
[[coverage.exclude]]
module = "spe_reorder"
text = ["if (burst_end) begin"]
reason = "A burst never ends while the slot of the previous release still waits for the free list. That slot is taken in the cycle after its own burst end, because the holding register it enters empties within two cycles (the staging push wins the free-list write port for at most one cycle in a row), and the next burst ends eight cycles later. free_wait is set only in this branch, so it stays 0."
