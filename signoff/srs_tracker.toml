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
vars = { CLK_PERIOD_PS = "1000", PORT_INPUT_MAX_PS = "700", PORT_OUTPUT_MAX_PS = "800" }

# The 1.1 GHz grade, from the same constraints with the grade's period and
# partition budget (the Edinal-SRS Specification, section 9)
[[mode]]
name = "func_1100"
sdc  = ["constraints/srs_tracker.func.sdc"]
vars = { CLK_PERIOD_PS = "909", PORT_INPUT_MAX_PS = "609", PORT_OUTPUT_MAX_PS = "709" }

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
# Bench
# ----------------------------------------------------------------------------
# The SRAM clock check binds to the macro models, so it runs as a bench of
# its own. It fails when a macro is clocked on a cycle without an access,
# which costs power and changes no output. An extra bench counts for
# coverage and mutants, but not at a release.
[[extra_bench]]
top      = "edinal_srs_tb"
files    = ["rtl/srs_axil_slave.sv", "rtl/srs_cand_store.sv", "rtl/srs_gain_banks.sv",
            "rtl/srs_gain_merge.sv", "rtl/srs_gain_ram.sv", "rtl/srs_gather.sv", "rtl/srs_ingest.sv",
            "rtl/srs_mac.sv", "rtl/srs_mac_array.sv", "rtl/srs_out_buffer.sv", "rtl/srs_query.sv",
            "rtl/srs_reg_bank.sv", "rtl/srs_reset_sync.sv", "rtl/srs_slice.sv",
            "rtl/srs_slice_ingest.sv", "rtl/srs_top_reset.sv",
            "sim/srs_assertions.sv", "tb/srs_tracker_pins.sv", "tb/edinal_srs_shell.sv",
            "tb/srs_tb_pkg.sv", "tb/edinal_srs_tb.sv", "tests/checks/sram_clock_gate.sv"]
inc      = ["."]
defines  = ["SRS_TRACKER_BENCH"]
plusargs = ["+test=empty_user", "+test=same_user"]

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
