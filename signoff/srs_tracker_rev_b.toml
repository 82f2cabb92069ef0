# ============================================================================
# srs_tracker_rev_b.toml    tracker revision B sign-off configuration
# ============================================================================
include = "signoff/srs_tracker.limits.toml"
name    = "srs_tracker_rev_b"
design  = "build/rev_b/srs_tracker.json"

# Revision B is the base layout with the margin patched in, proved against
# the netlist synthesized from the patched RTL.
[files]
synth = "build/rev_b/srs_tracker/synth/srs_tracker.v"
def   = "build/srs_tracker_rev_b/layout/final.def"
gds   = "build/srs_tracker_rev_b/layout/final.gds"

# ----------------------------------------------------------------------------
# Freeze
# ----------------------------------------------------------------------------
# The start is the base's final layout as the ECO read it. Revision B is a
# change of metal and via layers only: its cells are the base's spares,
# rewired, so no cell is added, removed, moved or resized, and the clock
# tree, pins and outline stay as they are.
[frozen]
start  = "build/srs_tracker_rev_b/layout/6_0_base.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "revision B takes the base's spare cells and changes only wires and vias, so that both revisions share their base layers"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300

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
# The design file holds twelve runs already, so the margin run is a bench
# of its own: the tracker's bench, with the rest of the top around the
# tracker as the generated shell.
[[extra_bench]]
top      = "edinal_srs_tb"
files    = ["build/rev_b/rtl/srs_axil_slave.sv",
            "build/rev_b/rtl/srs_cand_store.sv", "build/rev_b/rtl/srs_gain_banks.sv",
            "build/rev_b/rtl/srs_gain_merge.sv", "build/rev_b/rtl/srs_gain_ram.sv",
            "build/rev_b/rtl/srs_gather.sv", "build/rev_b/rtl/srs_ingest.sv", "build/rev_b/rtl/srs_mac.sv",
            "build/rev_b/rtl/srs_mac_array.sv", "build/rev_b/rtl/srs_out_buffer.sv",
            "build/rev_b/rtl/srs_query.sv", "build/rev_b/rtl/srs_reg_bank.sv",
            "build/rev_b/rtl/srs_reset_sync.sv", "build/rev_b/rtl/srs_slice.sv",
            "build/rev_b/rtl/srs_slice_ingest.sv", "build/rev_b/rtl/srs_top_reset.sv",
            "sim/srs_assertions.sv", "build/rev_b/tb/srs_tracker_pins.sv", "build/rev_b/tb/edinal_srs_shell.sv",
            "build/rev_b/tb/srs_tb_pkg.sv", "build/rev_b/tb/edinal_srs_tb.sv"]
inc      = ["."]
defines  = ["SRS_TRACKER_BENCH"]
plusargs = ["+test=margin"]

# The SRAM clock check binds to the macro models, so it runs as a bench of
# its own. It fails when a macro is clocked on a cycle without an access,
# which costs power and changes no output. An extra bench counts for
# coverage and mutants, but not at a release.
[[extra_bench]]
top      = "edinal_srs_tb"
files    = ["build/rev_b/rtl/srs_axil_slave.sv",
            "build/rev_b/rtl/srs_cand_store.sv", "build/rev_b/rtl/srs_gain_banks.sv",
            "build/rev_b/rtl/srs_gain_merge.sv", "build/rev_b/rtl/srs_gain_ram.sv",
            "build/rev_b/rtl/srs_gather.sv", "build/rev_b/rtl/srs_ingest.sv", "build/rev_b/rtl/srs_mac.sv",
            "build/rev_b/rtl/srs_mac_array.sv", "build/rev_b/rtl/srs_out_buffer.sv",
            "build/rev_b/rtl/srs_query.sv", "build/rev_b/rtl/srs_reg_bank.sv",
            "build/rev_b/rtl/srs_reset_sync.sv", "build/rev_b/rtl/srs_slice.sv",
            "build/rev_b/rtl/srs_slice_ingest.sv", "build/rev_b/rtl/srs_top_reset.sv",
            "sim/srs_assertions.sv", "build/rev_b/tb/srs_tracker_pins.sv", "build/rev_b/tb/edinal_srs_shell.sv",
            "build/rev_b/tb/srs_tb_pkg.sv", "build/rev_b/tb/edinal_srs_tb.sv",
            "tests/checks/sram_clock_gate.sv"]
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
reason = "scan flip-flops are swapped in and stitched at layout, the margin flops by the ECO"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["rb_wdata[21]", "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]",
          "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"]
reason = "no register of the tracker is wider than 21 bits, and the bus keeps all 32 bits for later fields"
