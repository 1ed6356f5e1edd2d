# the worst setup endpoints of a level at SS, on the sign-off command's extracted parasitics
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(PATHS_BLOCK_LIBS)] {
  read_liberty $library
}
read_db $::env(PATHS_ODB)

# a placed database has no parasitics of its own, so its wires are estimated, with ideal clocks
if {$::env(PATHS_SPEF) eq ""} {
  read_sdc $::env(PATHS_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(PATHS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(PATHS_SDC)
  set_propagated_clock [all_clocks]
}

proc endpoint {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  return [get_ports $name]
}

# the core reset fans out from the partition's own reset stage where the grade has one, else from the pins
proc reset_sources {} {
  set stage [get_cells -quiet core_reset_n*]
  if {[llength $stage]} {
    return [concat $stage [get_ports rst_ctrl_n]]
  }
  return [get_ports {rst_core_n rst_ctrl_n}]
}

# classes of path by their registers; a class that matches no path fails
if {[current_design] eq "osudm_part"} {
  set classes [list \
    "core to control clock" {list -from [get_clocks clk_core] -to [get_clocks clk_ctrl]} \
    "control to core clock" {list -from [get_clocks clk_ctrl] -to [get_clocks clk_core]} \
    "SRAM read" {list -from [get_cells u_*/u_macro]} \
    "SRAM write" {list -to [get_cells u_*/u_macro]} \
    "offset loop (aligner)" {list -from [get_cells {u_aligner/offset_* u_aligner/end_lane*}] -to [get_cells {u_aligner/offset_* u_aligner/end_lane*}]} \
    "position loop (delineator)" {list -from [get_cells {u_delineator/header_wait* u_delineator/candidate_* u_delineator/resync_*}] -to [get_cells {u_delineator/header_wait* u_delineator/candidate_* u_delineator/resync_*}]} \
    "byte select network 1 (compactor)" {list -to [get_cells u_compactor/*]} \
    "byte select network 2 (aligner)" {list -to [get_cells u_aligner/*]} \
    "byte select network 3 (realigner)" {list -to [get_cells u_realigner/*]} \
    "reset fan-out" {list -from [reset_sources]} \
    "spine requests" {list -from [get_ports spine_req_*]} \
    "spine responses and alarms" {list -to [get_ports {spine_rsp_* alarm*}]} \
    "input ports" {list -from [all_inputs -no_clocks]} \
    "output ports" {list -to [all_outputs]} \
    "register to register" {list -from [all_registers -edge_triggered] -to [all_registers -edge_triggered]}]
} else {
  set classes [list \
    "register to register" {list -from [all_registers -edge_triggered] -to [all_registers -edge_triggered]} \
    "input ports" {list -from [all_inputs -no_clocks]} \
    "output ports" {list -to [all_outputs]} \
    "into the lockup latches" {list -to [get_cells scan_lockup_*]} \
    "into the partitions" {list -to [get_pins -of_objects [get_cells u_part*] -filter "direction == input"]} \
    "out of the partitions" {list -from [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]}]
}

set out [open $::env(PATHS_REPORT) w]
puts $out "setup at SS, func mode: the $::env(PATHS_COUNT) worst endpoints of each class, in ps[expr {$::env(PATHS_SPEF) eq "" ? ", on placement estimates with ideal clocks" : ""}]"
set details {}
foreach {class selection} $classes {
  set ends {}
  foreach path [find_timing_paths -path_delay max {*}[eval $selection] -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
  if {[llength $ends] == 0} {
    error "no setup path in the class $class"
  }
  puts $out "\n$class"
  puts $out [format "%8s  %-58s %s" slack startpoint endpoint]

  # startpoints from a report of each, since a report frees the path objects
  foreach item $ends {
    lassign $item slack end
    utl::teeStringBegin
    report_checks -path_delay max {*}[eval $selection] -to [endpoint $end] -format short
    set short [utl::teeStringEnd]
    if {![regexp {Startpoint: (\S+)} $short -> start]} {
      error "no startpoint for $end"
    }
    puts $out [format "%8.1f  %-58s %s" $slack $start $end]
  }
  lappend details $class $selection [lindex $ends 0 1]
}

# the position loop keeps a tenth of the core period for ECO 1's reload
set loop_failed 0
if {[current_design] eq "osudm_part"} {
  set floor [expr {$::env(PATHS_LOOP_SHARE) * [get_property [get_clocks clk_core] period]}]
  set worst [get_property [lindex [find_timing_paths -path_delay max {*}[eval [dict get $classes "position loop (delineator)"]]] 0] slack]
  set verdict [expr {$worst >= $floor ? "pass" : "FAIL"}]
  set loop_failed [expr {$worst < $floor}]
  puts $out [format "\nposition loop: worst %.1f ps, at least %.1f ps: %s" $worst $floor $verdict]
}

# the worst path of each class in full, with any time borrowed
foreach {class selection end} $details {
  utl::teeStringBegin
  report_checks -path_delay max {*}[eval $selection] -to [endpoint $end] -format full_clock_expanded -fields {fanout cap slew} -digits 1
  puts $out "\n$class, worst path\n[utl::teeStringEnd]"
}
close $out
puts [exec cat $::env(PATHS_REPORT)]
if {$loop_failed} {
  error "the position loop has less than [format %.0f [expr {100 * $::env(PATHS_LOOP_SHARE)}]]% of the core period"
}
