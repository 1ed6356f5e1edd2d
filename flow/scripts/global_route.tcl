source $::env(PROJECT_ROOT)/flow/scripts/open.tcl

read_previous_stage
set ::clock_tree_built 1
read_constraints
keep_cells_out

set report [open [stage_path $::env(STAGE_NAME).rpt] w]
set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]

# layers
# M2 keeps 45% of its tracks free for pin access under the dense flop rows, and the clock nets stay on
# M4 to M6, where their rule is drawn for M5 and M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M6 0.15

pin_access
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file [stage_path $::env(STAGE_NAME)_congestion.rpt] -verbose
set log [utl::teeStringEnd]
foreach line [split $log \n] {
  if {[regexp {^Total\s+\d+} $line]} {
    puts $report "global route (resource, demand, usage, overflow, max H/V overflow): [regsub -all {\s+} $line { }]"
  }
}

estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts $report "before repair, setup at $corner: worst [format %.1f [worst_slack -max -corner $corner]] ps, total [format %.1f [total_negative_slack -max -corner $corner]] ps"
  puts $report "before repair, hold at $corner: worst [format %.1f [worst_slack -min -corner $corner]] ps, total [format %.1f [total_negative_slack -min -corner $corner]] ps"
}

# repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup
# extracted hold within one clock came out 1.3 ps worse than this estimate at the median and 6 ps at the
# 99th percentile (part_ninth_route), and flat timing reads hold inside a block 4 to 6 ps worse, so repair
# leaves 12 ps
set cells_before_hold [llength [$block getInsts]]
repair_hold -hold_margin 12
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
global_route -end_incremental -congestion_report_file [stage_path $::env(STAGE_NAME)_congestion_repair.rpt]

utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set log [utl::teeStringEnd]
if {$status || [regexp {\[ERROR DPL-} $log]} {
  error "placement is not legal: $message"
}
global_connect
check_supplies

# antennas
# the kit's technology LEF states no antenna rules, so the check finds nothing and no diode is needed
set antenna_nets [check_antennas -report_file [stage_path $::env(STAGE_NAME)_antennas.rpt]]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5
  global_connect
  set antenna_nets [check_antennas -report_file [stage_path $::env(STAGE_NAME)_antennas.rpt]]
}
puts $report "antenna violations: $antenna_nets nets"

estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts $report "after repair, setup at $corner: worst [format %.1f [worst_slack -max -corner $corner]] ps, total [format %.1f [total_negative_slack -max -corner $corner]] ps"
  puts $report "after repair, hold at $corner: worst [format %.1f [worst_slack -min -corner $corner]] ps, total [format %.1f [total_negative_slack -min -corner $corner]] ps"
}
utl::teeStringBegin
report_clock_skew -setup
set log [utl::teeStringEnd]
puts $report "clock skew, with the setup uncertainty\n[string trim $log]"
puts $report "instances: $instances_before before, [llength [$block getInsts]] after repair, of which $hold_buffers from hold repair"
close $report
puts [exec cat [stage_path $::env(STAGE_NAME).rpt]]

if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}
write_stage
