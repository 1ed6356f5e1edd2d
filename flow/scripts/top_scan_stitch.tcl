source $::env(PROJECT_ROOT)/flow/scripts/top_open.tcl

read_previous_stage

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set last_partition [$block findInst u_part7]

# the scan flops by location
# they are cut into eight strips of equal count from west to east, and each chain runs west through its
# strip, from partition 7's scan output back to the scan output pins on the west edge
# the control-clock flops of a strip come first, so that a chain passes between the two clock trees once
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDFL} $master_name]} {
    error "[$inst getName] is a falling-edge scan flop, which these chains do not order"
  }
  if {![regexp {^SDFH} $master_name]} continue
  if {[string match */u_synchronizer/* [$inst getName]]} {
    error "synchronizer flop [$inst getName] has been swapped for a scan flop"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops"
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set ctrl_flops {}
  set core_flops {}
  foreach entry [lsort -integer -decreasing -index 0 [lrange $flops $first $last]] {
    set flop [lindex $entry 2]
    if {[[[$flop findITerm CLK] getNet] getName] eq "clk_ctrl"} {
      lappend ctrl_flops $flop
    } else {
      lappend core_flops $flop
    }
  }
  lappend chains [concat $ctrl_flops $core_flops]
}

# stitching
# scan_in[k] reaches partition 0 as in the RTL. Partition 7's scan_out[k] ran back west to the scan_out[k]
# port buffer through repeaters, which are removed; the segment and its lockup latch take their place
set report [open [file join $::env(LEVEL_DIR) scan_chains.txt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set partition_output [$last_partition findITerm "scan_out\[$chain\]"]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_driver [$port_net getFirstOutput]
  if {$port_driver eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  set port_buffer [$port_driver getInst]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is driven by [$port_buffer getName], not by its port buffer"
  }

  # repeaters between the partition pin and the port buffer
  set net [$partition_output getNet]
  set repeaters {}
  while {$net ne [[$port_buffer findITerm A] getNet]} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "u_part7/scan_out\[$chain\] does not reach its port buffer through repeaters alone"
    }
    set repeater [[lindex $loads 0] getInst]
    lappend repeaters $repeater
    set net [[$repeater findITerm Y] getNet]
  }
  set old_nets [list [$partition_output getNet]]
  foreach repeater $repeaters {
    lappend old_nets [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
  }
  $partition_output disconnect
  [$port_buffer findITerm A] disconnect
  foreach old_net $old_nets {
    odb::dbNet_destroy $old_net
  }
  set previous [odb::dbNet_create $block "scan_return_$chain"]
  $partition_output connect $previous

  set flops_of_chain [lindex $chains $chain]
  foreach flop $flops_of_chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # lockup latch
  # the low-phase latch holds the last flop's output until the falling edge, which gives the tester half a
  # period of hold margin; it stands beside the port buffer
  set last_flop [lindex $flops_of_chain end]
  regexp {_ASAP7_75t_(\w+)$} [[$last_flop getMaster] getName] -> vt
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] "scan_lockup_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
  set latch_output [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  [$latch findITerm Q] connect $latch_output
  [$port_buffer findITerm A] connect $latch_output
  lassign [$port_buffer getLocation] x y
  $latch setLocation [expr {$x + round(2.0 * [$block getDbUnitsPerMicron])}] $y
  $latch setPlacementStatus PLACED

  puts $report "chain $chain: u_part7/scan_out\[$chain\] ([llength $repeaters] repeaters removed), then [llength $flops_of_chain] flops from [[lindex $flops_of_chain 0] getName] to [$last_flop getName], lockup [$latch getName], then scan_out\[$chain\]"
}
close $report
global_connect

read_top_constraints
check_top_constraints
check_macros
check_supplies 0
write_stage
