# ==============================================================================
# cut_scan_chain.tcl
# Placed database with scan chain 3 cut
# ==============================================================================

read_db $env(SOURCE_ODB)
set block [ord::get_db_block]

# First flip-flop of chain 3, behind the input buffer of scan_in[3]
set first {}
foreach buffer_input [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
  set chain_net [[[$buffer_input getInst] findITerm X] getNet]
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set first $iterm
    }
  }
}
if {$first eq ""} {
  error "no scan flip-flop behind scan_in\[3\]"
}

# Its scan input is moved to a net without a driver
$first disconnect
$first connect [odb::dbNet_create $block scan_cut]
puts "cut_scan_chain: [[$first getInst] getName] no longer follows scan_in\[3\]"

write_db $env(CUT_ODB)
