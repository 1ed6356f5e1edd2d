# the setup paths at SS into the state macro's spare write-back flop of a revision, on the sign-off
# command's extracted parasitics: from the state macro's read data and from the sequence check's bank select
# register, each with the ECO cells (eco1_cell_*, eco2_cell_*) that lie on it
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(PATHS_REPORT) w]
set classes [list \
  "state macro read to the spare write-back flop" {u_state_ram0/u_macro u_state_ram1/u_macro} {u_state_ram1/write_data_q?32?*} \
  "bank select register to the spare write-back flop" {u_sequence_check/data_bank*} {u_state_ram1/write_data_q?32?*}]
foreach {title from to} $classes {
  set from_cells [get_cells $from]
  set to_cells [get_cells $to]
  if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
    error "$title: no cells for $from or $to"
  }
  set paths [find_timing_paths -path_delay max -from $from_cells -to $to_cells -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "$title: no path"
  }
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  set endpoint [get_full_name [$path pin]]
  utl::teeStringBegin
  report_checks -path_delay max -from $from_cells -to $to_cells -fields {input_pin fanout} -digits 1
  set text [utl::teeStringEnd]
  set eco_cells {}
  foreach {match cell} [regexp -all -inline {\m(eco[12]_cell_\d+)/} $text] {
    if {$cell ni $eco_cells} {
      lappend eco_cells $cell
    }
  }
  puts $report [format "%s: slack %.1f ps at %s" $title $slack $endpoint]
  puts $report "  ECO cells on it: [expr {[llength $eco_cells] ? [join $eco_cells {, }] : {none}}]"
  puts $report $text
}
# the worst path into the flop that runs through a cell of ECO 2, where the revision has any
set eco_cells [get_cells -quiet eco2_cell_*]
set to_cells [get_cells {u_state_ram1/write_data_q?32?*}]
set paths [expr {[llength $eco_cells] ? [find_timing_paths -path_delay max -through $eco_cells -to $to_cells -group_path_count 1] : {}}]
if {[llength $paths] == 0} {
  puts $report "through a cell of ECO 2 to the spare write-back flop: no such path in this revision"
} else {
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  utl::teeStringBegin
  report_checks -path_delay max -through $eco_cells -to $to_cells -fields {input_pin fanout} -digits 1
  set text [utl::teeStringEnd]
  set on_path {}
  foreach {match cell} [regexp -all -inline {\m(eco[12]_cell_\d+)/} $text] {
    if {$cell ni $on_path} {
      lappend on_path $cell
    }
  }
  puts $report [format "through a cell of ECO 2 to the spare write-back flop: slack %.1f ps" $slack]
  puts $report "  ECO cells on it: [join $on_path {, }]"
  puts $report $text
}
close $report
puts [exec cat $::env(PATHS_REPORT)]
