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
  set sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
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
