# =============================================================================
# eco_resize.tcl
# Second repair round on the routed database of the ECO stage
# =============================================================================

# The ECO stage (eco.tcl) repairs on extracted parasitics, but the nets that
# its own repairs add have no wire when their drivers are sized (EST-0027).
# In run E10, its worst func path ran through fanout9206, an sg13g2_buf_2
# that the stage's design repair added and that drove 556 fF once routed
# (slew 1.77 ns), and its hold buffers met routed wire that they had not
# seen (A_DIN[55] of u_merged_linebuf/u_lower_even at -0.114 ns).
#
# This round extracts that stage's routed database and repairs again:
# setup by sizing and pin swaps only, so that no new net is left unseen on
# a critical path; design rules and hold as in the ECO stage. The cells that
# it adds, resizes or moves and the nets on their pins are routed again, and
# the antenna rounds follow, as in the ECO stage.

source flow/scripts/load.tcl
source flow/scripts/eco_common.tcl

load_routed 5_4_before $build_dir/5_3_eco.odb

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers
set places_before [inst_places]
set pins_before   [net_pins]

start_incremental_route

# As in the ECO stage, but setup by sizing and pin swaps only.
repair_round -skip_buffering

puts "After repair, new nets without wire"
report_slack

legalize_changed $places_before
route_changed $places_before $pins_before 5_4
repair_antennas_rounds 5_4
fill_and_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

write_routed 5_4_after $build_dir/5_4_resize.odb
