set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

proc stage_path {name} {
  return [file join $::env(LEVEL_DIR) $name]
}

proc read_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
}

proc read_previous_stage {} {
  read_libraries
  read_db [stage_path $::env(PREVIOUS_STAGE).odb]
}

proc write_stage {} {
  write_db [stage_path $::env(STAGE_NAME).odb]
}

# a pattern that matches nothing leaves a constraint out without an error, so any STA warning stops the stage
proc read_constraints {{mode func}} {
  set sdc $::env(CONSTRAINTS_ROOT)/$::env(DESIGN_NAME)/$mode.sdc
  utl::teeStringBegin
  set status [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$status} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "reading $sdc gave [llength $warnings] STA warnings:\n[join $warnings \n]"
  }
  if {$::env(DESIGN_NAME) eq "osudm_part"} {
    source $::env(PROJECT_ROOT)/constraints/osudm_part/clock_drive.tcl

    # hold between the two trees
    # extracted hold on the paths between clk_core and clk_ctrl came out 15 to 23 ps worse than the global
    # route estimate (part_ninth_route), against 1.3 ps at the median and 6 ps at the 99th percentile within
    # one clock, so hold repair sees 12 ps more uncertainty on them than the 58 ps that sign-off uses
    foreach {from to} {clk_core clk_ctrl clk_ctrl clk_core} {
      set_clock_uncertainty -hold 70 -from [get_clocks $from] -to [get_clocks $to]
    }

    # hold at the srams
    # each sram's clock comes through a leaf of its own with a long wire to a 25 fF pin, which extraction read
    # later than the estimate: u_state_ram0/u_macro/wd_in[2] kept 12.3 ps of hold on the placement estimate and
    # 0.9 ps in sign-off (part_tenth_route), so hold repair sees 12 ps more uncertainty at the sram clock pins
    set sram_clock_pins {}
    foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
      lappend sram_clock_pins [get_pins [get_full_name $sram]/clk]
    }
    if {[llength $sram_clock_pins] != 6} {
      error "found [llength $sram_clock_pins] sram clock pins, not 6"
    }
    set_clock_uncertainty -hold 20 $sram_clock_pins
  }

  # the flow leaves scan_en and test_mode free, so that their nets get buffer trees and the shift paths
  # get repaired; sign-off holds them by case analysis mode by mode
  unset_case_analysis [get_ports {scan_en test_mode}]

  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "check_setup is not clean"
  }
}

# before legalization only the grid, the macros and the taps can be judged on the layout, and every
# instance's supply pins on the nets
proc check_supplies {{legal 1}} {
  set options [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      error "power grid of $net: $message"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
    }
  }
}

proc keep_cells_out {} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# macros inside the core, on the manufacturing grid, fixed and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    error "no macros found"
  }
}

# hold repair with the kit's delay cells
# the platform's *xp* pattern bars the HB delay cells along with the weak logic cells. An HB4xp67 gives about
# 40 ps at FF for 0.10 um2 where a BUFx2 gives about 10 ps for 0.07 um2, so hold repair alone may use them:
# part_eighth_route took 4,157 BUFx2 hold buffers. They go back on the list after the repair, so that no other
# repair takes them for buffers
proc repair_hold {args} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
  if {[llength $delay_cells] == 0} {
    error "no HB delay cells in the libraries"
  }
  unset_dont_use $delay_cells
  set status [catch {repair_timing -hold {*}$args} message]
  set_dont_use $delay_cells
  if {$status} {
    error "hold repair failed: $message"
  }
}

# loads of wide high-fanout nets in groups, each behind a buffer at its centre
# u_realigner/net1114 (a BUFx10 at the east end of 82 loads spread over 28 x 12 um) reached 364 ps of slew at FF
# once extracted, where the placement estimate read its far loads at a third of that: the router wired it in
# 126 um of M2 and M3 with 316 vias, whose 17.2 ohm each double the wire's resistance and which no estimate
# before routing counts. Groups of at most max_group loads by halving along the longer side, each driven from
# its centre, take the long resistive branches out of every such net
proc split_spread_nets {min_loads min_span_um max_group buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getName] $x $y]
    }
    if {[llength $loads] < $min_loads} continue
    if {[load_span $loads] < $min_span_um * $dbu} continue
    lappend candidates [list [$net getName] $loads]
  }
  set buffers 0
  foreach candidate $candidates {
    lassign $candidate net_name loads
    foreach group [halve_loads $loads $max_group] {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        lassign $load pin x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins $pin]
      }
      set x [expr {$sum_x / double([llength $group]) / $dbu}]
      set y [expr {$sum_y / double([llength $group]) / $dbu}]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name split_$buffers -net_name split_$buffers
      incr buffers
    }
  }
  puts "[llength $candidates] wide nets of $min_loads loads or more split behind $buffers buffers"
  return [list [llength $candidates] $buffers]
}

proc load_span {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc halve_loads {loads max_group} {
  if {[llength $loads] <= $max_group} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 0 $loads]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_loads [lrange $sorted 0 [expr {$half - 1}]] $max_group] \
    [halve_loads [lrange $sorted $half end] $max_group]]
}
