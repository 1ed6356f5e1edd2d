set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# one corner a session: with several loaded, every view gets the slow corner's clock-to-output
set corner $::env(HANDOFF_CORNER)
set kit_corner [dict get {SS WC TT TC FF BC} $corner]
define_corners $corner
foreach library [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(HANDOFF_${corner}_LIBS)] {
  read_liberty -corner $corner $library
}

read_db $::env(HANDOFF_ODB)
set name [[ord::get_db_block] getName]
set out $::env(HANDOFF_DIR)
read_spef -corner $corner $out/${name}_$corner.spef

# the model takes the clock port's driving cell into every arc, so the functional constraints are read without it
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

# The model gives each clock port the network delay to the sink of latest (earliest) latency, without a
# hardened block's own clock tree path where that sink is in the block. At the top it then names a partition
# pin at one corner and a top register at another, and understates the insertion by the partition's tree.
# The sinks are listed here, every block pin with its arrivals and of the other sinks the latest and the
# earliest, and scripts/clock_tree_paths.py writes the insertion over them into the model. They are measured
# before a generated clock is removed, with the control clock generated at the divider's gate as sign-off and
# the clock reports time it: once an input delay with a reference pin has lost its clock, a later search stops
# (ORD-2018) or crashes. The model, which times those registers with the master through the gate, puts them
# up to 24 ps later at SS.
# write_timing_model sets the timing derates aside while it times the block, so they go before the sinks are
# measured too.
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
sta::worst_slack_cmd max
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}
set port_of {}
foreach clock [all_clocks] {
  set source [lindex [$clock sources] 0]
  if {![$clock is_generated] && [$source is_top_level_port]} {
    dict set port_of [get_name $clock] [get_full_name $source]
  }
}
# a clock generated inside carries the latency from its master's port, and counts as the port's clock where
# it rises and falls with it, as below
foreach clock [all_clocks] {
  if {![$clock is_generated] || [[lindex [$clock sources] 0] is_top_level_port]} continue
  foreach master [all_clocks] {
    set source [lindex [$master sources] 0]
    if {![$master is_generated] && [$source is_top_level_port] && [$master waveform] eq [$clock waveform]} {
      dict set port_of [get_name $clock] [get_full_name $source]
    }
  }
}
set registers {}
set sinks [open $::env(HANDOFF_SINKS) w]
puts $sinks "# clock port, side, edge, kind, pin, master, ps: positive unate clock arrivals at the sinks (handoff_timing.tcl)"
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set master [get_name [[$pin instance] cell]]
  set full [get_full_name $pin]
  foreach edge {rise fall} {
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        lassign $key clock - source_edge
        if {![dict exists $port_of $clock] || $source_edge ne $edge} continue
        set clock [dict get $port_of $clock]
        set ps [sta::time_sta_ui $time]
        if {$master in $block_masters} {
          puts $sinks [join [list $clock $side $edge block $full $master [format %.5f $ps]] \t]
          continue
        }
        set slot [list $clock $side $edge]
        if {![dict exists $registers $slot]
            || ($side eq "max" ? $ps > [lindex [dict get $registers $slot] 1] : $ps < [lindex [dict get $registers $slot] 1])} {
          dict set registers $slot [list $full $ps $master]
        }
      }
    }
  }
}
dict for {slot sink} $registers {
  lassign $sink full ps master
  puts $sinks [join [concat $slot [list register $full $master [format %.5f $ps]]] \t]
}
close $sinks

# the model gives arcs only to clocks defined on ports. A clock generated inside the block (the top's
# control clock) is removed, so that its master reaches the same registers through the gate and carries
# their arcs. That is exact only where both clocks rise and fall at the same times.
foreach clock [all_clocks] {
  if {![$clock is_generated] || [[lindex [$clock sources] 0] is_top_level_port]} continue
  set aligned 0
  foreach master [all_clocks] {
    if {![$master is_generated] && [$master waveform] eq [$clock waveform]} {
      set aligned 1
    }
  }
  if {!$aligned} {
    error "[get_name $clock] is generated inside the block with edges of its own"
  }
  delete_generated_clock $clock
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# every loaded net carries parasitics; the tree's dummy loads and an unread input drive nothing
proc driven_net {block driver} {
  if {[regexp {^(.+)/([^/]+)$} $driver -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
      return [[$inst findITerm $pin_name] getNet]
    }
  }
  set port [$block findBTerm $driver]
  if {$port eq "NULL"} {
    error "no pin or port $driver"
  }
  return [$port getNet]
}

utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "unread parasitic annotation report:\n$annotation"
}
set block [ord::get_db_block]
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  set net [driven_net $block $driver]
  if {$net eq "NULL"} continue
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      set loaded 1
    }
  }
  if {$loaded} {
    lappend missing $driver
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded nets without parasitics, [lindex $missing 0] first"
}


write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
