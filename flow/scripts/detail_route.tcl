source $::env(PROJECT_ROOT)/flow/scripts/open.tcl

read_previous_stage
set ::clock_tree_built 1
read_constraints

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

set violations_file [stage_path $::env(STAGE_NAME)_violations.rpt]
detailed_route \
  -output_drc $violations_file \
  -output_maze [stage_path $::env(STAGE_NAME)_maze.log] \
  -droute_end_iter 64 \
  -verbose 1

set antenna_nets [check_antennas -report_file [stage_path $::env(STAGE_NAME)_antennas.rpt]]

# unrouted nets
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

set violations 0
if {[file exists $violations_file]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $violations_file]]
}

# the database goes out before extraction, which drops the router's patches
write_stage

set report [open [stage_path $::env(STAGE_NAME).rpt] w]
puts $report "router violations: $violations, unrouted nets: $unrouted, antenna violations: $antenna_nets nets"
# the kit has one set of extraction rules, read at each corner so that neither takes the other's
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file [stage_path $::env(STAGE_NAME).spef]
write_spef $spef_file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
foreach corner $::env(CORNERS) {
  puts $report "extracted, setup at $corner: worst [format %.1f [worst_slack -max -corner $corner]] ps, total [format %.1f [total_negative_slack -max -corner $corner]] ps"
  puts $report "extracted, hold at $corner: worst [format %.1f [worst_slack -min -corner $corner]] ps, total [format %.1f [total_negative_slack -min -corner $corner]] ps"
}
# slew on the extracted wiring, which sign-off judges against the library's limits
foreach corner $::env(CORNERS) {
  utl::teeStringBegin
  report_check_types -max_slew -corner $corner -violators
  set log [string trim [utl::teeStringEnd]]
  set over [regexp -all -line {VIOLATED} $log]
  utl::teeStringBegin
  report_check_types -max_slew -corner $corner
  set worst [string trim [utl::teeStringEnd]]
  puts $report "extracted, slew at $corner: $over pins over the limit; worst\n$worst"
}
close $report
puts [exec cat [stage_path $::env(STAGE_NAME).rpt]]

if {$violations > 0 || $unrouted > 0 || $antenna_nets > 0} {
  error "routing is not clean: $violations violations, $unrouted unrouted nets, $antenna_nets antenna nets"
}
