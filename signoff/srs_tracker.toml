# ============================================================================
# srs_tracker.toml    tracker partition sign-off configuration
# ============================================================================
include = "signoff/srs_tracker.limits.toml"
design  = "designs/srs_tracker.json"

[files]
synth = "build/srs_tracker/synth/srs_tracker.v"
def   = "build/srs_tracker/layout/final.def"
gds   = "build/srs_tracker/layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/srs_tracker.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srs_tracker.shift.sdc"]

# ----------------------------------------------------------------------------
# Partition budget
# ----------------------------------------------------------------------------
# Every port faces a register of another level: an output may use 200 ps
# from the clock and an input must arrive 300 ps before the edge.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.800]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["sim/fakeram7_64x256.sv"]

# The gain banks belong to the slices, whose RTL the bench also runs.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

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
names  = ["rb_wdata[21]", "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]",
          "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"]
reason = "no register of the tracker is wider than 21 bits, and the bus keeps all 32 bits for later fields"
