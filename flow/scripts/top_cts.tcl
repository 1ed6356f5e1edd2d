source $::env(PROJECT_ROOT)/flow/scripts/top_open.tcl

read_previous_stage
read_top_constraints
keep_cells_out

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow_corner [lindex $::env(CORNERS) 0]
set report [open [stage_path $::env(STAGE_NAME).rpt] w]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc new_buffer {master_name name input_net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if {$buffer eq "NULL"} {
    error "could not create $name"
  }
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# mean arrival of a rising edge over pins, at one corner
proc mean_arrival {pins clock corner {edge rise}} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] $edge 1]
    if {![dict exists $times $clock $corner]} {
      error "no $clock arrival at $pin"
    }
    set sum [expr {$sum + [sta::time_sta_ui [dict get $times $clock $corner]]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the partition's own tree latency from its timing view: the middle of its shortest and longest clock
# tree path, read from the Liberty file of the corner
proc partition_latency {library pin} {
  set text [exec cat $library]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $library"
  }
  set text [string range $text $start end]
  set found {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[-0-9.eE\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      error "no ${kind}_clock_tree_path for $pin in $library"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

# sources and sinks
set core_net [[$block findBTerm clk_core] getNet]
set divider_gate [lindex [lmap inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set inst
}] 0]
set ctrl_net [[$divider_gate findITerm GCLK] getNet]
set gate_clock [$divider_gate findITerm CLK]
if {[$gate_clock getNet] ne $core_net} {
  error "the divider's clock gate is not on the clk_core port net"
}
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]

# the clock gate and its enable flop at the southwest corner, where the trunks start
lassign [[$block findBTerm clk_core] getFirstPinLocation] found port_x port_y
set corner_x 3.0
set corner_y [microns $port_y]
$divider_gate setLocation [expr {round($corner_x * $dbu)}] [expr {round($corner_y * $dbu)}]

# trunks
# each clock runs east from the corner along the band as a binary tree whose branch points lie midway
# between the partition clock pins they serve, so every partition pin sees the same wire and buffers;
# repeaters split each branch into equal runs of at most 100 um; SLVT buffers, since the 670 um from
# the corner to the far partitions' pins took about 620 ps at the slow corner with LVT BUFx12 every 50 um
# and about 450 ps with these
set span 100.0
set trunk_buffer BUFx16f_ASAP7_75t_SL
set leaf_y 9.18
proc run {input_net from_x to_x y name} {
  global span trunk_buffer
  set distance [expr {abs($to_x - $from_x)}]
  set count [expr {max(1, int(ceil($distance / $span - 1e-6)))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / double($count)}]
    set net [new_buffer $trunk_buffer "${name}_$index" $net $x $y]
  }
  return $net
}

# leaves are {x loads}; returns the leaf nets in leaf order
proc branch {input_net from_x leaves y name} {
  global leaf_y
  set center [expr {([lindex $leaves 0 0] + [lindex $leaves end 0]) / 2.0}]
  if {[llength $leaves] == 1} {
    return [list [run $input_net $from_x $center $y $name]]
  }
  set net [run $input_net $from_x $center $y $name]
  set half [expr {[llength $leaves] / 2}]
  return [concat \
    [branch $net $center [lrange $leaves 0 [expr {$half - 1}]] $y ${name}_w] \
    [branch $net $center [lrange $leaves $half end] $y ${name}_e]]
}

set trunk_y [dict create clk_core 3.24 clk_ctrl 6.48]
set leaf_nets {}
foreach clock {clk_core clk_ctrl} {
  set leaves {}
  foreach name $partitions {
    lassign [[[$block findInst $name] findITerm $clock] getAvgXY] found x y
    lappend leaves [list [microns $x] $name]
  }
  set y [dict get $trunk_y $clock]
  if {$clock eq "clk_core"} {
    set root [new_buffer $trunk_buffer clk_core_root $core_net [expr {$corner_x + 2.0}] $y]
    set start_x [expr {$corner_x + 2.0}]
  } else {
    set root [new_buffer $trunk_buffer clk_ctrl_root $ctrl_net [expr {$corner_x + 2.0}] $y]
    set start_x [expr {$corner_x + 2.0}]
  }
  set nets [branch $root $start_x $leaves $y ${clock}_trunk]
  foreach net $nets leaf $leaves {
    lassign $leaf x name
    [[$block findInst $name] findITerm $clock] disconnect
    [[$block findInst $name] findITerm $clock] connect $net
  }
  dict set leaf_nets $clock $nets
}

# register branches
# the top's own registers hang from the leaf nearest them, the west region's from the first one, each
# group behind a tap buffer of its own, so that a delay can go in ahead of its tree without touching
# the trunks
set tap_nets {}
set groups {}
foreach clock {clk_core clk_ctrl} {
  set source_net [expr {$clock eq "clk_core" ? $core_net : $ctrl_net}]
  set nets [dict get $leaf_nets $clock]
  set leaf_x {}
  foreach name $partitions {
    lassign [[[$block findInst $name] findITerm $clock] getAvgXY] found x y
    lappend leaf_x [microns $x]
  }
  set members {}
  foreach iterm [$source_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $divider_gate || [[$inst getMaster] isBlock]} continue
    if {[string match ${clock}_root* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set x [microns $x]
    set nearest 0
    for {set index 1} {$index < [llength $leaf_x]} {incr index} {
      if {abs([lindex $leaf_x $index] - $x) < abs([lindex $leaf_x $nearest] - $x)} {
        set nearest $index
      }
    }
    # the lockup latches open on the falling edge, which reaches them about 35 ps after the rising edge
    # reaches the registers of the same branch (top_third_route: 573.5 against 538.8 ps at SS, the latest
    # sinks of the block), so they form a group of their own, aimed on that edge
    if {[string match DLL* [[$inst getMaster] getName]]} {
      dict lappend members ${nearest}_latch $iterm
    } else {
      dict lappend members $nearest $iterm
    }
  }
  dict for {index sinks} $members {
    set leaf_index [lindex [split $index _] 0]
    set leaf [lindex $nets $leaf_index]
    set tap [new_buffer BUFx4_ASAP7_75t_L ${clock}_tap_$index $leaf [lindex $leaf_x $leaf_index] [expr {$leaf_y - 1.08}]]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $tap
    }
    lappend tap_nets [$tap getName]
    dict set groups $clock $index [lmap iterm $sinks {
      format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
  }
}
puts "register branches: [join $tap_nets {, }]"

detailed_placement
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# trees below the taps
# only the tap nets are listed, so the trunks stay as built and the partitions get no tree of the
# builder's own
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -clk_nets $tap_nets \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -apply_ndr none
detailed_placement
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the two trunks to one arrival at the partition pins
# the control trunk has the clock gate at its root, so the core trunk gets buffers at its root until its
# mean arrival at the partition pins at the slow corner is within 5 ps of the control trunk's. Routed on
# M6, the control trunk came out 17 to 26 ps behind the core trunk where this estimate had them equal
# (top_trial_m6). Aimed 20 ps behind the estimated control trunk, two LVT delay buffers left the routed control
# trunk 8.0 to 12.0 ps after the core trunk at SS and 1.9 to 5.8 ps at FF (top_third_route); aimed 30 ps
# behind, three of them left it 17.8 to 26.8 ps ahead at SS and 11.9 to 19.8 ps at FF; two RVT buffers, about
# a quarter slower at SS, left it 12.7 to 19.9 ps ahead at SS and 4.6 to 10.7 ps at FF (trials on the
# part_eighth_route views). The buffer that drives the trunk is RVT and the others LVT, between those two
set routed_ctrl_lag 20.0
set core_pins [lmap name $partitions {format %s/clk_core $name}]
set ctrl_pins [lmap name $partitions {format %s/clk_ctrl $name}]
set root_buffers 0
while {1} {
  set core_pin_mean [mean_arrival $core_pins clk_core $slow_corner]
  set ctrl_pin_mean [mean_arrival $ctrl_pins clk_ctrl $slow_corner]
  puts [format "pin arrival at %s: clk_core %.1f ps, clk_ctrl %.1f ps" $slow_corner $core_pin_mean $ctrl_pin_mean]
  if {$core_pin_mean > $ctrl_pin_mean + $routed_ctrl_lag - 5.0 || $root_buffers >= 10} break
  insert_buffer -net clk_core_root_out -buffer_cell [expr {$root_buffers == 0 ? "BUFx12_ASAP7_75t_R" : "BUFx12_ASAP7_75t_L"}] \
    -location [list [expr {$corner_x + 3.0}] [dict get $trunk_y clk_core]] \
    -buffer_name clk_core_root_delay_$root_buffers -net_name clk_core_root_delay
  incr root_buffers
  estimate_parasitics -placement
}
puts $report "$root_buffers delay buffers at the clk_core trunk root"

# register branches to the partitions' register arrival
# a chain of small buffers goes in behind each tap until the group's mean arrival at the slow corner is
# within 10 ps below the partitions' pin arrival plus their own tree latency
set targets {}
foreach clock {clk_core clk_ctrl} {
  set pins [expr {$clock eq "clk_core" ? $core_pins : $ctrl_pins}]
  set latency [partition_latency $::env(PART_SLOW_LIB) $clock]
  dict set targets $clock [expr {[mean_arrival $pins $clock $slow_corner] + $latency}]
  puts $report [format "%s: partition tree latency %.1f ps at %s from its view, register target %.1f ps" \
    $clock $latency $slow_corner [dict get $targets $clock]]
}
dict for {clock by_leaf} $groups {
  dict for {index sinks} $by_leaf {
    set target [dict get $targets $clock]
    set delay_buffers 0
    set edge [expr {[string match *_latch $index] ? "fall" : "rise"}]
    while {1} {
      set mean [mean_arrival $sinks $clock $slow_corner $edge]
      if {$mean > $target - 10.0 || $delay_buffers >= 30} break
      set tap [$block findInst ${clock}_tap_$index]
      lassign [$tap getLocation] x y
      set tap_output [[$tap findITerm Y] getNet]
      insert_buffer -net [$tap_output getName] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [microns $x] [microns $y]] \
        -buffer_name ${clock}_branch_delay_${index}_$delay_buffers -net_name ${clock}_branch_${index}
      incr delay_buffers
      estimate_parasitics -placement
    }
    puts $report [format "%s group %s: %d sinks, %d delay buffers, mean %s arrival %.1f ps at %s" \
      $clock $index [llength $sinks] $delay_buffers $edge $mean $slow_corner]
  }
}

detailed_placement
estimate_parasitics -placement

# arrivals
proc report_arrivals {report title} {
  global partitions groups
  puts $report "\n$title"
  foreach corner $::env(CORNERS) {
    foreach clock {clk_core clk_ctrl} {
      set times {}
      foreach name $partitions {
        lappend times [format %.1f [mean_arrival [list $name/$clock] $clock $corner]]
      }
      set sorted [lsort -real $times]
      puts $report [format "%s at %s, partition pins u_part0..7: %s ps (spread %.1f ps)" \
        $clock $corner [join $times { }] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
    foreach clock {clk_core clk_ctrl} {
      set all {}
      dict for {index sinks} [dict get $groups $clock] {
        lappend all {*}$sinks
      }
      puts $report [format "%s at %s, top registers: %d, mean arrival %.1f ps" \
        $clock $corner [llength $all] [mean_arrival $all $clock $corner]]
    }
  }
  foreach corner $::env(CORNERS) {
    puts $report "setup at $corner: worst [format %.1f [worst_slack -max -corner $corner]] ps, total [format %.1f [total_negative_slack -max -corner $corner]] ps"
    puts $report "hold at $corner: worst [format %.1f [worst_slack -min -corner $corner]] ps, total [format %.1f [total_negative_slack -min -corner $corner]] ps"
  }
  flush $report
}

# port budgets from the built trees
# the constraints set the platform's clock wire estimate again, so the trunk layer follows them
set ::clock_tree_built 1
read_top_constraints
set_wire_rc -clock -layer M6
estimate_parasitics -placement
report_arrivals $report "after the trunks and trees, before repair"

set cells_before_repair [llength [$block getInsts]]
repair_top_design
repair_timing -setup
# extracted hold at FF came out 4 to 6 ps worse than this estimate at the partition, so repair leaves 12 ps
# the top registers on clk_ctrl are clocked about 80 ps after those on clk_core, as in the partitions, and
# the paths between them took more hold buffers than the default allowance of a fifth of the instances
repair_timing -hold -hold_margin 12 -max_buffer_percent 60
detailed_placement
# no optimize_mirroring here: after the edits of this session it mirrored 6,165 cells in one run and 6,169
# in another from the same placement (release_1_0 and a second run at the same commit), which made the top's
# layout differ between runs; every step before it gave the same database
global_connect

utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set log [utl::teeStringEnd]
if {$status || [regexp {\[ERROR DPL-} $log]} {
  error "placement is not legal: $message"
}
check_supplies

# double spacing on the clock layers
# the layers' width tables allow no width between the minimum and five times it, and a doubled width left 21
# Rect_Only faults on M5 that the router could not clear
create_ndr -name clock_spaced -spacing {M5 *2 M6 *2}
assign_ndr -ndr clock_spaced -all_clocks

estimate_parasitics -placement
report_arrivals $report "after repair"
puts $report "\ninstances: $cells_before_repair before repair, [llength [$block getInsts]] after it"
close $report
puts [exec cat [stage_path $::env(STAGE_NAME).rpt]]

write_stage
