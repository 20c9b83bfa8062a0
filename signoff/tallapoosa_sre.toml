# ===========================================================================
# tallapoosa_sre.toml  Sign-off configuration of the flat macro
# ===========================================================================

include = "signoff/tallapoosa_sre.limits.toml"
design = "design.json"

# axi_clk is divided from clk outside the block and keeps a fixed phase
related_clocks = [["clk", "axi_clk"]]

# ---------------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------------

[files]
synth = "build/synth/tallapoosa_sre.v"
def   = "build/pnr/6_final.def"
gds   = "build/gds/tallapoosa_sre.gds"

# The layout is built on the PDK's own LEF views, whose TopVia1 rule
# (viaTop1Array) the power grid uses and the default views lack
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Line-store SRAM
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains by location after the first global placement"

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer on its own clock"

# test_mode bypasses the synchronizers while shifting
[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives every reset pin directly and holds the resets inactive while shifting"
