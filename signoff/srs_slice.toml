# ============================================================================
# srs_slice.toml    antenna slice partition sign-off configuration
# ============================================================================
include = "signoff/srs_slice.limits.toml"
design  = "designs/srs_slice.json"

[files]
synth = "build/srs_slice/synth/srs_slice.v"
def   = "build/srs_slice/layout/final.def"
gds   = "build/srs_slice/layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/srs_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "1000", PORT_INPUT_MAX_PS = "700", PORT_OUTPUT_MAX_PS = "800" }

# The 1.1 GHz grade, from the same constraints with the grade's period and
# partition budget (the Edinal-SRS Specification, section 9)
[[mode]]
name = "func_1100"
sdc  = ["constraints/srs_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "909", PORT_INPUT_MAX_PS = "609", PORT_OUTPUT_MAX_PS = "709" }

[[mode]]
name = "shift"
sdc  = ["constraints/srs_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Partition budget
# ----------------------------------------------------------------------------
# Every port faces a register of another level: an output may use 200 ps
# from the clock and an input must arrive 300 ps before the edge.
[[timing.port]]
name      = "*"
modes     = ["func_1100"]
input_ns  = [0.0, 0.609]
output_ns = [0.0, 0.709]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.800]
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
[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["sim/fakeram_256x64.sv"]

# The list memory belongs to the tracker, whose RTL the bench also runs.
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched at layout"
