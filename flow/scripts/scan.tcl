# =============================================================================
# scan.tcl
# Scan flip-flop replacement
# =============================================================================

source flow/scripts/load.tcl
read_db $build_dir/2_4_regions.odb
read_constraints

# scan_replace crashes on IHP once the power grid is built, so it runs here.
# Chains are stitched by location after global placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

set block [ord::get_db_block]
set plain 0
set scan  0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $name]} {
    incr plain
  } elseif {[string match sg13g2_sdf* $name]} {
    incr scan
  }
}
puts [format "Registers: %d scan, %d without scan" $scan $plain]
if {$plain > 0} {
  error "$plain registers were not replaced by scan flip-flops"
}

write_stage 2_5_scan
