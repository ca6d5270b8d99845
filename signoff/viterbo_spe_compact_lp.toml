include = "signoff/viterbo_spe_compact_lp.limits.toml"
design = "build/lp/design.json"
patience = 3

# The low-power stepping: revision 1's RTL with the power patch, its synthesis
# netlist, and the stepping's own layout on the compact floorplan
[vars]
lp_db = "build/lp/final"

[files]
synth = "build/lp/synth/viterbo_spe.v"
def = "$lp_db.def"
gds = "$lp_db.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/viterbo_spe.sdc"]
vars = { CLOCK_PERIOD = "8.3333" }

[[mode]]
name = "shift"
sdc = ["constraints/viterbo_spe.sdc"]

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

# COVERAGE
[[coverage.exclude]]
module = "spe_reorder"
text = ["if (burst_end) begin"]
reason = "A burst never ends while the slot of the previous release still waits for the free list. That slot is taken in the cycle after its own burst end, because the holding register it enters empties within two cycles (the staging push wins the free-list write port for at most one cycle in a row), and the next burst ends eight cycles later. free_wait is set only in this branch, so it stays 0."
