source $::env(PROJECT_ROOT)/flow/scripts/open.tcl

read_previous_stage
read_constraints
keep_cells_out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open [stage_path $::env(STAGE_NAME).rpt] w]

# insertion delay and skew of each clock at each corner
# each register's arrival is midway between its early and late latency, as the port budgets take it
proc report_clocks {report title} {
  puts $report "\n$title"
  foreach clock {clk_core clk_ctrl} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner $::env(CORNERS) {
      set arrivals {}
      dict for {pin corners} $pins {
        lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
      }
      set arrivals [lsort -real $arrivals]
      puts $report [format "%s at %s: %d registers, arrival min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
        $clock $corner [llength $arrivals] [lindex $arrivals 0] [mean_clock_arrival $clock $corner] \
        [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
  }
  foreach corner $::env(CORNERS) {
    utl::teeStringBegin
    report_clock_skew -setup -scenes $corner
    set log [utl::teeStringEnd]
    puts $report "clock skew at $corner, with the setup uncertainty\n[string trim $log]"
  }
  foreach corner $::env(CORNERS) {
    puts $report "setup at $corner: worst [format %.1f [worst_slack -max -corner $corner]] ps, total [format %.1f [total_negative_slack -max -corner $corner]] ps"
    puts $report "hold at $corner: worst [format %.1f [worst_slack -min -corner $corner]] ps, total [format %.1f [total_negative_slack -min -corner $corner]] ps"
  }
  flush $report
}

# sram clock pins off the tree
# the tree builder gives macros a tree of their own that is clocked well ahead of the flops, so the
# macros' clock pins come off for the build and join the register tree's leaves after it
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_nets} {
      lappend macro_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "[expr {[llength $macro_clock_pins] / 2}] macro clock pins taken off the tree"
set cells_before_trees [llength [$block getInsts]]

# trees
# the platform's clock wire estimate is its average layer, while the trees run on M5
set_wire_rc -clock -layer M5
set clock_buffer BUFx12_ASAP7_75t_L
# clusters of at most 15 um: the default of 50 um gave 41 ps of skew at SS in a trial on this placement,
# 15 um gave 28.6 ps with about half the buffers, and 10 to 25 um gave 35 to 42 ps
clock_tree_synthesis \
  -buf_list $clock_buffer \
  -root_buf $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 15 \
  -repair_clock_nets \
  -apply_ndr none

# srams onto the nearest register leaf
foreach {iterm clock_name} $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set nearest_distance ""
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set register_iterm [sta::sta_to_db_pin $pin]
    if {$register_iterm eq "NULL"} continue
    lassign [$register_iterm getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register_iterm
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no $clock_name register for [[$iterm getInst] getName]"
  }

  # own leaf buffer, fed two levels ahead of the register's leaf buffer through a tap
  # hung on a register leaf, or on a buffer of its own one level up, a macro clock pin arrived about 60 ps
  # after the registers at SS, and the macros' 50 ps hold time then took over 4,000 hold buffers. The
  # macro's 25 fF pin and the long branch to the macro edge slow its leaf, so it starts two levels up.
  # Hung there directly, the leaf buffer and its wire loaded that level's net and made every register
  # branch below it up to 45 ps late (part_eighth_route), so a small tap beside the branch isolates it
  set parent_net [$nearest getNet]
  for {set level 0} {$level < 2} {incr level} {
    set driver [$parent_net getFirstOutput]
    if {$driver eq "NULL"} break
    set parent_net [[[$driver getInst] findITerm A] getNet]
  }
  set leaf_driver [$driver getInst]
  set macro_name [[$iterm getInst] getName]
  set leaf_name [string map {/ _} $macro_name]_clock_leaf
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${leaf_name}_tap]
  set tap_net [odb::dbNet_create $block ${leaf_name}_tap_net]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $parent_net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation {*}[$leaf_driver getLocation]
  $tap setPlacementStatus PLACED

  set leaf [odb::dbInst_create $block [$leaf_driver getMaster] $leaf_name]
  set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $tap_net
  [$leaf findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $leaf setLocation [expr {int($x)}] [expr {int($y)}]
  $leaf setPlacementStatus PLACED
  puts "$macro_name on $leaf_name from [$parent_net getName], [format %.1f [expr {$nearest_distance / double($dbu)}]] um from [[$nearest getInst] getName]"
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# control tree to the core tree's latency
# the control tree has under a hundred sinks and comes out about 100 ps faster than the core tree, so a
# chain of small buffers goes in at its root until its mean arrival at the slow corner is within 10 ps.
# With the top's driver on the clock pins the placement estimate of the core tree matches its routed
# extraction (190.5 and 189.7 ps in part_sixth_route); the 40 ps by which the estimate had read it slow
# came from the BUFx2 driving the long pin net
set routed_core_gain 0.0
set slow_corner [lindex $::env(CORNERS) 0]
set ctrl_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk_ctrl] sources] 0]]]
lassign [$ctrl_port getFirstPinLocation] found ctrl_x ctrl_y
set delay_buffers 0
set step 0.0
while {1} {
  set core_mean [mean_clock_arrival clk_core $slow_corner]
  set ctrl_mean [mean_clock_arrival clk_ctrl $slow_corner]
  puts "mean arrival at $slow_corner: clk_core $core_mean ps, clk_ctrl $ctrl_mean ps"
  if {$delay_buffers > 0} {
    set step [expr {$ctrl_mean - $last_ctrl_mean}]
  }
  set last_ctrl_mean $ctrl_mean
  set target [expr {$core_mean - $routed_core_gain - 10.0}]

  # a buffer adds about 24 ps, so none goes in where the control tree is already within half of that below
  # the target: a fifth buffer left the grade's control tree 24.7 ps after the core tree once routed
  # (grade_third_route)
  if {$ctrl_mean > $target || $target - $ctrl_mean < $step / 2.0 || $delay_buffers >= 20} break
  set ctrl_net [$ctrl_port getNet]
  insert_buffer -net [$ctrl_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {$ctrl_x / double($dbu)}] [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]] \
    -buffer_name clk_ctrl_delay_$delay_buffers -net_name clk_ctrl_delay
  incr delay_buffers
  detailed_placement
  estimate_parasitics -placement
}
puts "$delay_buffers delay buffers at the clk_ctrl root"
if {abs($ctrl_mean - ($core_mean - $routed_core_gain)) > 20.0} {
  error "clk_ctrl arrives [format %.1f [expr {$ctrl_mean - $core_mean}]] ps from clk_core in the estimate after $delay_buffers delay buffers"
}

# port budgets from the built trees
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clocks $report "after the tree, before repair"
utl::teeStringBegin
report_checks -path_delay min -through [get_pins u_counter_ram1/u_macro/wd_in[2]] -format full_clock_expanded -corner [lindex $::env(CORNERS) 0]
puts $report [utl::teeStringEnd]

set cells_after_trees [llength [$block getInsts]]
# nets of more than 32 loads spread over more than 20 um get a BUFx4f for each group of at most 24 loads
lassign [split_spread_nets 33 20.0 24 BUFx4f_ASAP7_75t_L] split_nets split_buffers
detailed_placement
estimate_parasitics -placement
set cells_after_split [llength [$block getInsts]]
repair_design
repair_timing -setup
# hold margin
# flat timing reads hold inside a block 4 to 6 ps worse than the block alone, and extraction read hold within
# one clock 0.3 ps worse than this estimate at the median, 10 ps at the 90th percentile (part_ninth_route).
# Global route repairs again on a closer estimate, so repair here leaves 10 ps. A flat 18 ps took 4,157
# hold buffers in part_eighth_route, one on most scan links
set cells_before_hold [llength [$block getInsts]]
repair_hold -hold_margin 10 -max_buffer_percent 35
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
optimize_mirroring
global_connect

utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set log [utl::teeStringEnd]
if {$status || [regexp {\[ERROR DPL-} $log]} {
  error "placement is not legal: $message"
}
check_supplies

# double spacing on the clock layers
# M5 and M6 allow no width between the minimum and five times it (LEF58_WIDTHTABLE), and a doubled width
# broke M5.W.3 in part_full, so the clock nets keep the minimum width. The rule goes on after repair, since
# repair_timing on a tree built with its rule can stop with ODB-0445
create_ndr -name clock_spaced -spacing {M5 *2 M6 *2}
assign_ndr -ndr clock_spaced -all_clocks

estimate_parasitics -placement
report_clocks $report "after repair"
puts $report "\ninstances: $cells_before_trees before the trees, $cells_after_trees after them, $cells_after_split after splitting $split_nets wide nets, [llength [$block getInsts]] after repair, of which $hold_buffers from hold repair"
close $report
puts [exec cat [stage_path $::env(STAGE_NAME).rpt]]

write_stage
