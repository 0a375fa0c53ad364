# =============================================================================
# eco_metal.tcl
# Release 1.2 change on spare cells, metal only
# =============================================================================

source flow/scripts/eco_common.tcl

set base_odb  [expr {[info exists env(METAL_BASE)] ? $env(METAL_BASE) : "$build_dir/6_final.odb"}]
set out_odb   [expr {[info exists env(METAL_OUT)] ? $env(METAL_OUT) : "$build_dir/7_1_metal.odb"}]
set route_dir [file dirname $out_odb]
set run_name  [file rootname [file tail $out_odb]]

read_db $base_odb
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Existing nets
# -----------------------------------------------------------------------------

# Names in release 1.1's database, whose content the base check has fixed.
# Each function was found by simulating the netlist against the register
# file's RTL.
set anchors {
  write_fire_strobe_n  u_axil_regs/_0374_
  status_index_n       u_axil_regs/_0383_
  write_data_4         {u_axil_regs/write_data\[4\]}
  read_accept          u_axil_regs/net5176
  read_accept_n        u_axil_regs/net6394
  read_status_n        u_axil_regs/_0701_
  read_id              u_axil_regs/_0515_
  rdata_4_next         u_axil_regs/_0124_
  rdata_0_next         u_axil_regs/_0128_
  tvalid               net1495
  tready               net8282
  input_clock          clknet_leaf_23_clk_regs
  input_reset_n        u_stream_in/net4638
}

# Every anchor must carry the driver and sinks that release 1.1 gave it.
set anchor_drivers {
  write_fire_strobe_n  {u_axil_regs/_0784_ Y 5}
  status_index_n       {u_axil_regs/_0793_ Y 4}
  write_data_4         {{u_axil_regs/write_data\[4\]$_DFFE_PN0P_} Q 3}
  read_accept          {u_axil_regs/fanout5184 X 4}
  read_accept_n        {u_axil_regs/fanout6402 X 5}
  read_status_n        {u_axil_regs/_1208_ Y 4}
  read_id              {u_axil_regs/_0998_ Y 1}
  rdata_4_next         {u_axil_regs/_1195_ Y 1}
  rdata_0_next         {u_axil_regs/_1278_ Y 1}
  tvalid               {input1495 X 1}
  tready               {rebuffer8290 X 1}
  input_clock          {clkbuf_leaf_23_clk_regs X 4}
  input_reset_n        {u_stream_in/fanout4646 X 4}
}

set nets {}
dict for {role name} $anchors {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal change: net $name ($role) is not in the base database"
  }
  lassign [dict get $anchor_drivers $role] inst_name pin sinks
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
  }
  if {$driver ne "$inst_name $pin" || [llength [$net getITerms]] != $sinks + 1} {
    error "metal change: net $name ($role) has driver '$driver' and [expr {[llength [$net getITerms]] - 1}] sinks, not $inst_name $pin and $sinks"
  }
  dict set nets $role $net
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The flag and its clear stage sit in the input cluster beside stream_in,
# on stream_in's own clock leaf and reset net. The stall term is taken in
# the cluster nearest the tvalid input buffer, a sg13g2_buf_1 on a path
# with 0.43 ns of setup slack, which 210 um of wire to the input cluster cut
# to 0.20 ns in trial M2. The write decode sits in the south-west cluster
# by the write registers and the read terms by the read data registers. Two repeater chains of spare buffers, one up with the
# clear and one down with the flag, stop at every cluster of the west
# column, about 196 um apart: in trial M1 hops of 390 um left Metal3 and
# Metal4 pieces over the antenna ratio of 200 at three buffer inputs, which
# jumpers did not clear.
set spare_use {
  clear_previous  spare_input_0_flop_0
  stall_flag      spare_input_0_flop_1
  clear_now_n     spare_input_0_nand_0
  tvalid_n        spare_white_10_inverter_0
  stall_set       spare_white_10_nor_0
  flag_next       spare_input_0_and_or_0
  clear_write     spare_south_0_nor_0
  clear_n         spare_south_0_nand_0
  clear           spare_south_0_inverter_0
  read_stall_sel  spare_south_2_nor_0
  rdata_4         spare_south_2_and_or_0
  read_id_n       spare_south_2_nand_0
  rdata_0_old_n   spare_south_2_inverter_0
  rdata_0         spare_south_2_nand_1
}
set west_column {south_0 output_0 output_1 color_8 color_13 color_18 color_23 white_0 white_5 white_10}
set clear_chain $west_column
set flag_chain  [list input_0 {*}[lreverse $west_column] south_1]
foreach cluster $clear_chain {
  dict set spare_use clear_repeater_$cluster spare_${cluster}_buffer_0
}
foreach cluster $flag_chain {
  dict set spare_use flag_repeater_$cluster spare_${cluster}_buffer_1
}

# A spare must still stand as placed: inputs on its cluster's ties and
# outputs open.
set cells {}
dict for {role name} $spare_use {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal change: spare cell $name ($role) is not in the base database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "metal change: spare cell $name drives [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
      error "metal change: spare cell $name/[[$iterm getMTerm] getName] is not tied"
    }
  }
  dict set cells $role $inst
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

set places_before [inst_places]
set pins_before   [net_pins]
start_incremental_route

proc wire {role pin net} {
  global cells
  set iterm [[dict get $cells $role] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc anchor {role} {
  global nets
  return [dict get $nets $role]
}

# Clear of IN_STALL: a STATUS write with bit 4 set, decoded from the write
# registers, and its copy one clk later
set clear_write [new_net in_stall_clear_write]
wire clear_write A [anchor write_fire_strobe_n]
wire clear_write B [anchor status_index_n]
wire clear_write Y $clear_write

set clear_n [new_net in_stall_clear_n]
wire clear_n A $clear_write
wire clear_n B [anchor write_data_4]
wire clear_n Y $clear_n

set driven [new_net in_stall_clear]
wire clear A $clear_n
wire clear Y $driven

foreach cluster $clear_chain {
  set next [new_net in_stall_clear_$cluster]
  wire clear_repeater_$cluster A $driven
  wire clear_repeater_$cluster X $next
  set driven $next
}
set clear_far $driven

set clear_previous [new_net in_stall_clear_previous]
wire clear_previous D       $clear_far
wire clear_previous CLK     [anchor input_clock]
wire clear_previous RESET_B [anchor input_reset_n]
wire clear_previous Q       $clear_previous

set clear_now_n [new_net in_stall_clear_now_n]
wire clear_now_n A $clear_far
wire clear_now_n B $clear_previous
wire clear_now_n Y $clear_now_n

# Flag: set by a beat offered and not taken, held until the clear's edge
set tvalid_n [new_net in_stall_tvalid_n]
wire tvalid_n A [anchor tvalid]
wire tvalid_n Y $tvalid_n

set stall_set [new_net in_stall_set]
wire stall_set A $tvalid_n
wire stall_set B [anchor tready]
wire stall_set Y $stall_set

set stall_flag [new_net in_stall]
set flag_next  [new_net in_stall_next]
wire flag_next A1 $stall_flag
wire flag_next A2 $clear_now_n
wire flag_next B1 $stall_set
wire flag_next X  $flag_next

wire stall_flag D       $flag_next
wire stall_flag CLK     [anchor input_clock]
wire stall_flag RESET_B [anchor input_reset_n]
wire stall_flag Q       $stall_flag

set driven $stall_flag
foreach cluster $flag_chain {
  set next [new_net in_stall_$cluster]
  wire flag_repeater_$cluster A $driven
  wire flag_repeater_$cluster X $next
  set driven $next
}
set flag_far $driven

# Read data bit 4 takes IN_STALL on a read of STATUS
set read_stall_sel [new_net read_status_accept]
wire read_stall_sel A [anchor read_accept_n]
wire read_stall_sel B [anchor read_status_n]
wire read_stall_sel Y $read_stall_sel

set rdata_4_old [anchor rdata_4_next]
set rdata_4_new [new_net read_data_4_next]
set rdata_4_pin [[$block findInst {u_axil_regs/s_axil_rdata\[4\]$_DFFE_PN0P_}] findITerm D]
$rdata_4_pin disconnect
$rdata_4_pin connect $rdata_4_new
wire rdata_4 A1 $read_stall_sel
wire rdata_4 A2 $flag_far
wire rdata_4 B1 $rdata_4_old
wire rdata_4 X  $rdata_4_new

# Read data bit 0 reads 1 on a read of ID, the metal revision
set read_id_n [new_net read_id_accept_n]
wire read_id_n A [anchor read_accept]
wire read_id_n B [anchor read_id]
wire read_id_n Y $read_id_n

set rdata_0_old [anchor rdata_0_next]
set rdata_0_old_n [new_net read_data_0_old_n]
wire rdata_0_old_n A $rdata_0_old
wire rdata_0_old_n Y $rdata_0_old_n

set rdata_0_new [new_net read_data_0_next]
set rdata_0_pin [[$block findInst {u_axil_regs/s_axil_rdata\[0\]$_DFFE_PN0P_}] findITerm D]
$rdata_0_pin disconnect
$rdata_0_pin connect $rdata_0_new
wire rdata_0 A $rdata_0_old_n
wire rdata_0 B $read_id_n
wire rdata_0 Y $rdata_0_new

puts "Metal change: [dict size $cells] spare cells connected"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Only the changed nets lose their wires and are routed again. The detailed
# router still moves short pieces of a few neighbouring nets to clear its
# own spacing (three in trial M3, marked do-not-touch or not). Antenna
# violations are repaired with jumpers alone, since a diode is a new cell.
route_changed $places_before $pins_before $run_name
set_thread_count 14
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -jumper_only -iterations 1
  detailed_route -output_drc $route_dir/${run_name}_drc.rpt -verbose 1
}
check_antennas -report_file $route_dir/${run_name}_antenna.rpt
set_thread_count 8

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# No cell may be added, removed, moved, flipped or resized.
set places_after [inst_places]
if {$places_after ne $places_before} {
  set moved 0
  dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      puts "metal change: cell $name differs from the base: $place"
      incr moved
    }
  }
  error "metal change: $moved cells added, moved or resized, or [expr {[dict size $places_before] - [dict size $places_after]}] removed"
}

global_connect
write_db $out_odb
puts "Metal change written to $out_odb"
