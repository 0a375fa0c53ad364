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

# The layout is the final stage's (6_final); the reference netlist is the
# current RTL synthesized alone.
[files]
synth = "build/rtl_synth/1_synth.v"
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

# Lockup latches where a chain passes between clocks, added with the chains
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches, open while the launching clock is low, hold a shifted bit for half a cycle at each clock crossing in a chain"

# Register file ports that the register map does not use
[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are 32-bit words at word addresses, so the two low address bits are not decoded, and no writable field reaches bits 28 to 31"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "responses are OKAY or SLVERR only, so bit 0 is always 0, and no readable field or identification bit drives read data bits 28, 29 and 31"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "axil_aresetn"]
modes  = ["shift"]
reason = "in shift, scan_mode bypasses both reset synchronizers so that the tester controls every reset pin; the tester drives rst_n and axil_aresetn as inputs timed against clk and axil_aclk (input delays of the shift constraints) and holds them high while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stages"]
reason = "core reset, asserted at once and released through two clk flip-flops"

[[crossing]]
scheme = "reset"
from   = ["axil_aresetn"]
to     = ["u_axil_reset_sync.stages"]
reason = "register file reset, asserted at once and released through two axil_aclk flip-flops"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 test reset, not synchronized: it clears every tck flip-flop and, on clk, the MBIST request synchronizer, acknowledge and pending flag directly. The integration notes require its release with tck stopped, so the first tck edge after it counts, and the clk flip-flops that it clears hold 0 at their inputs when it is released"

[[crossing]]
scheme = "synchroniser"
from   = ["u_jtag_tap.mbist_request"]
reason = "TAP MBIST request, a level held until acknowledged, into clk through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.tap_acknowledge"]
reason = "acknowledge of the TAP request, a level, into tck through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.busy", "u_mbist_ctrl.done", "u_mbist_ctrl.pass", "u_mbist_ctrl.fail"]
reason = "MBIST status levels into tck through two flip-flops each; the TAP takes a status word only when two successive synchronized samples agree, since bits that change together can resolve a tck cycle apart"

# ------------------------------------------------------------------------------
# Power and IR drop
# ------------------------------------------------------------------------------

# The chip feeds each rail only at its five TopMetal1 taps on the east trunk:
# the south-east corner, a quarter, half and three quarters of the height,
# and the north-east corner.
[power]
sources.VDD = [["TopMetal1", 1777.12,   10.00], ["TopMetal1", 1777.12,  642.60], ["TopMetal1", 1777.12, 1285.20],
               ["TopMetal1", 1777.12, 1927.80], ["TopMetal1", 1777.12, 2560.40]]
sources.VSS = [["TopMetal1", 1801.12,   10.00], ["TopMetal1", 1801.12,  642.60], ["TopMetal1", 1801.12, 1285.20],
               ["TopMetal1", 1801.12, 1927.80], ["TopMetal1", 1801.12, 2560.40]]
