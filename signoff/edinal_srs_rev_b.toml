# ============================================================================
# edinal_srs_rev_b.toml    top level with the revision B tracker
# ============================================================================
include = "signoff/edinal_srs.limits.toml"
name    = "edinal_srs_rev_b"
design  = "build/rev_b/edinal_srs.json"

related_clocks = [["clk", "axil_clk"]]

# The top's own layout is the base's, and only the tracker macro changes;
# its GDS merges the revision B tracker.
[files]
synth = "build/edinal_srs/synth/edinal_srs.v"
def   = "build/edinal_srs/layout/final.def"
gds   = "build/edinal_srs_rev_b/layout/final.gds"

# The top's own layout is the base top's final DEF itself, so it has no
# frozen table: the sign-off command refuses one whose start is the final
# layout. Revision B's tracker holds its frozen table in its own run.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/edinal_srs.func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

# The 1.1 GHz grade, from the same constraints with the grade's period
[[mode]]
name = "func_1100"
sdc  = ["constraints/edinal_srs.func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/edinal_srs.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# clocks, resets and scan ports in both functional modes
[[timing.port]]
name      = "*"
modes     = ["func", "func_1100"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# every port while the chains shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload runs at the 1.1 GHz grade's period, which power is measured in.
[power]
workload = "test=workload +period_ns=0.909"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The memories sit inside the partitions, and their models serve the bench.
[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "srs_slice"
lef  = "build/srs_slice/views/srs_slice.lef"
gds  = "build/srs_slice/layout/final.gds"
lib  = { slow = "build/srs_slice/views/srs_slice_slow.lib", typical = "build/srs_slice/views/srs_slice_typical.lib", fast = "build/srs_slice/views/srs_slice_fast.lib" }

# The tracker is revision B, whose whole run stands in build/eco_so.
[[macro]]
name   = "srs_tracker"
lef    = "build/srs_tracker_rev_b/views/srs_tracker.lef"
gds    = "build/srs_tracker_rev_b/layout/final.gds"
lib    = { slow = "build/srs_tracker_rev_b/views/srs_tracker_slow.lib", typical = "build/srs_tracker_rev_b/views/srs_tracker_typical.lib", fast = "build/srs_tracker_rev_b/views/srs_tracker_fast.lib" }
report = "build/eco_so/tracker_rev_b/report.json"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func", "func_1100"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock"


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched at layout"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_qry_tdata[27]", "s_qry_tdata[28]", "s_qry_tdata[29]", "s_qry_tdata[30]", "s_qry_tdata[31]",
          "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_awprot", "s_axil_arprot", "s_axil_wstrb"]
reason = "the reserved query bits, the low address bits, the protection bits and the byte enables are ignored by definition"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so the low response bit is always 0"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/rev_b/edinal_srs.lef"
built     = "build/edinal_srs_rev_b/views/edinal_srs.lef"

[[rebuilt]]
committed = "handoff/rev_b/edinal_srs_*.lib"
built     = "build/edinal_srs_rev_b/views/edinal_srs_*.lib"
