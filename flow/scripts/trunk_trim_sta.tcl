# the trunk offsets as the clock report reads them: the whole block, partitions flat with their parasitics,
# at the first cell behind each partition's clock pins, one corner a session
set step $::env(TRIM_STEP)
set corner $::env(TRIM_CORNER)
set extraction [dict get {slow SS fast FF} $corner]
set slower_buffer BUFx16f_ASAP7_75t_L

proc readable {file} {
  if {![file readable $file]} { error "cannot read $file" }
  return $file
}

suppress_msg 1212
foreach library $::env(TRIM_LIBS) { read_liberty [readable $library] }
read_verilog [readable $::env(TRIM_PART_VIEWS)/osudm_part.v]
read_verilog [readable $::env(TRIM_DIR)/trunk_trim_top.v]
link_design osudm_top

set partitions [lsort -dictionary [lmap partition [get_cells -filter "ref_name == osudm_part"] { get_full_name $partition }]]
if {![llength $partitions]} { error "the top holds no osudm_part instance" }
foreach partition $partitions {
  read_spef -path $partition [readable $::env(TRIM_PART_VIEWS)/osudm_part_$extraction.spef]
}
read_spef [readable $::env(TRIM_TOP_SPEF)]

set ::clock_tree_built 1
source [readable $::env(TRIM_SDC)]
set_propagated_clock [all_clocks]


# latest arrival of a rising clock edge at the cells behind a partition pin, in ps
proc latest {partition clock} {
  set latest ""
  set connected [[get_pins $partition/$clock] connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {![$pin is_leaf] || ![$pin is_load] || ![string match "$partition/*" [get_full_name $pin]]} continue
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> found]} continue
      if {$found ne $clock} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
  }
  $connected finish
  if {$latest eq ""} { error "no $clock arrival behind $partition/$clock" }
  return $latest
}

# the path iterators start no timing update of their own, and after the first one an update takes seconds
proc offsets {} {
  global partitions
  worst_slack -max
  return [lmap partition $partitions { expr {[latest $partition clk_ctrl] - [latest $partition clk_core]} }]
}

proc rounded {values} {
  return [lmap value $values { format %.2f $value }]
}

proc write_rows {file rows} {
  set out [open $::env(TRIM_DIR)/$file w]
  foreach row $rows { puts $out $row }
  close $out
}

# each repeater's swap alone, as the change of every partition's offset
if {$step eq "measure"} {
  set base [offsets]
  set rows [list [list partitions {*}$partitions] [list base {*}[rounded $base]]]
  foreach name $::env(TRIM_CANDIDATES) {
    replace_cell $name $slower_buffer
    lappend rows [list $name {*}[rounded [lmap after [offsets] before $base { expr {$after - $before} }]]]
    replace_cell $name BUFx16f_ASAP7_75t_SL
  }
  write_rows trunk_trim_measure_$corner.tsv $rows
  exit
}

# the chosen swaps timed together
if {$step eq "verify"} {
  foreach name $::env(TRIM_CHOSEN) {
    replace_cell $name $slower_buffer
  }
  write_rows trunk_trim_verify_$corner.tsv [list [list after {*}[rounded [offsets]]]]
  exit
}
error "TRIM_STEP is $step, not measure or verify"
