source $::env(PROJECT_ROOT)/flow/scripts/open.tcl

# check_setup also lists two kinds of endpoint that are in order at the top: a synchronizer input bounded
# only by its set_max_delay, and a port fed by a partition output that the partition ties off, which its
# timing view shows as a pin with no arc; every other finding stops the stage
# the partition output behind a port, through its port buffers
proc partition_driver {port} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL"} {
    return ""
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    if {![string match BUFx* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc check_top_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  set findings {}
  set tied {}
  set bounded {}
  set in_list 0
  foreach line [split $log \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $line]} {
      set in_list 1
      continue
    }
    if {$in_list && [regexp {^\s+(\S+)$} $line -> name]} {
      set pins [get_pins -quiet $name]
      if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
      }
      if {[llength $pins] != 1} {
        lappend findings $line
        continue
      }
      set path_end [find_timing_paths -to $pins -path_delay max -unconstrained]
      if {[llength $path_end] == 1 && [get_property $path_end slack] ne "INF"} {
        lappend bounded $name
        continue
      }
      set driver [partition_driver $pins]
      if {[llength $path_end] == 0 && $driver ne ""} {
        lappend tied "$name ($driver)"
        continue
      }
      lappend findings $line
      continue
    }
    set in_list 0
    if {$line ne ""} {
      lappend findings $line
    }
  }
  puts "check_setup: [llength $bounded] endpoints bounded by a path delay only, [llength $tied] ports tied off in a partition"
  foreach name $tied {
    puts "  tied: $name"
  }
  if {[llength $findings]} {
    error "check_setup is not clean:\n[join $findings \n]"
  }
}

# the flow's constraints for the top: the functional mode with scan_en free, as at the partition
# scan_en has 40% of the period outside and the partitions keep the other 60%, which leaves its spread
# along the band no time in the functional mode, where sign-off holds it low; the flow gives its paths a
# second cycle, which the 10 ns shift clock covers many times over, and no hold check
# test_mode is held low, since it opens the reset bypass, whose paths sign-off times only in shift mode
# the reset pins drop their hold check in the functional mode, where they are asynchronous, while the
# shift mode times them on the shift clock, so the flow gives them that clock's hold check to repair the
# wire into the synchronizers' first stage
proc read_top_constraints {} {
  read_constraints
  set_case_analysis 0 [get_ports test_mode]
  set_multicycle_path 2 -setup -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]

  set resets [get_ports {rst_core_n rst_ctrl_n}]
  unset_path_exceptions -hold -from $resets
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 $resets
}

# repair_design leaves a net under case analysis alone, so test_mode is freed while it runs
proc repair_top_design {} {
  unset_case_analysis [get_ports test_mode]
  # extracted slews on long band nets came out up to 20% over this estimate (top_second_route)
  repair_design -slew_margin 25 -max_wire_length 120
  set_case_analysis 0 [get_ports test_mode]
}
