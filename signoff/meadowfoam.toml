# ==============================================================================
# meadowfoam.toml
# Sign-off configuration of the demosaic block
# ==============================================================================

include = "signoff/meadowfoam.limits.toml"
design  = "design.json"
patience = 4

# axil_aclk is clk divided by two outside the block, with rising edges aligned
related_clocks = [["clk", "axil_aclk"]]

# ------------------------------------------------------------------------------
# Implementation results
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
odb   = "build/final/meadowfoam.odb"
gds   = "build/final/meadowfoam.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/clocks_func.sdc", "constraints/mode_func.sdc", "constraints/ports_func.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clocks_shift.sdc", "constraints/mode_shift.sdc", "constraints/ports_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/clocks_func.sdc", "constraints/mode_bist.sdc", "constraints/ports_func.sdc", "constraints/crossings.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The bench model is the kit's core behind a wrapper that can hold one output
# bit of chosen macros stuck, for the MBIST fault runs.
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault_model.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
