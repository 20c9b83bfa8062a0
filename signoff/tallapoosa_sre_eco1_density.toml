# ===========================================================================
# tallapoosa_sre_eco1_density.toml  Sign-off DRC of the ECO level with the
#                                   density rules
# ===========================================================================

# The configuration of the ECO level with the kit's density rules added.
# Included files may not override one another, so every other entry is
# repeated from tallapoosa_sre_eco1.toml and must follow it. The goals and
# the frozen table are left out, since only the DRC runs on it.

include = "signoff/tallapoosa_sre_eco1.limits.toml"
design = "eco/design.json"

# axi_clk is divided from clk outside the block and keeps a fixed phase
related_clocks = [["clk", "axi_clk"]]

# ---------------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------------

# The DEF and the GDS carry the metal fill. The fill probe sets another DEF.
[vars]
def = "build/eco1/pnr/6_final.def"

[files]
synth = "build/eco1/synth/tallapoosa_sre.v"
def   = "$def"
gds   = "build/eco1/gds/tallapoosa_sre.gds"

# The layout is built on the PDK's own LEF views, whose TopVia1 rule
# (viaTop1Array) the power grid uses and the default views lack
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------

[decks]
density = true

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

# ---------------------------------------------------------------------------
# Unread inputs
# ---------------------------------------------------------------------------

# With four coefficient sets the set is the gain code shifted right by one,
# so bit 0 of each gain code selects nothing
[[allow]]
what   = "unread_input"
names  = ["pix_trail_gain[0]", "pix_lead_gain[0]"]
reason = "with COEFF_SETS = 4 the coefficient set is gain >> 1, so gain bit 0 is unused by the specification"

# The register map uses word addresses and no register bit above 10 is
# writable, so these bus bits carry nothing the block stores
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits [1:0] are ignored, and no writable register field lies in bits [31:11] or in byte lanes 2 and 3"
