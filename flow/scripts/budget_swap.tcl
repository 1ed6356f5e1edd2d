source $::env(PROJECT_ROOT)/flow/scripts/open.tcl

read_previous_stage
set block [ord::get_db_block]
set db [ord::get_db]

# swaps
# each cell takes the same cell in another threshold flavour, whose footprint and pins are the same, so the
# placement and the wires stay as they are
set report [open [stage_path $::env(STAGE_NAME).rpt] w]
set swaps 0
set list [open $::env(BUDGET_SWAPS)]
while {[gets $list line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 2} {
    error "$::env(BUDGET_SWAPS): not INSTANCE MASTER: $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "$name: [$old getName] and $master_name differ in size"
  }
  set old_pins [lsort [lmap mterm [$old getMTerms] { $mterm getName }]]
  set new_pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  if {$old_pins ne $new_pins} {
    error "$name: [$old getName] and $master_name have different pins"
  }
  if {![$inst swapMaster $master]} {
    error "$name: the swap to $master_name failed"
  }
  puts $report "$name [$old getName] $master_name"
  incr swaps
}
close $list
puts $report "swapped: $swaps"
close $report
if {$swaps == 0} {
  error "$::env(BUDGET_SWAPS) lists no swap"
}
puts "swapped $swaps cells"

utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set log [utl::teeStringEnd]
if {$status || [regexp {\[ERROR DPL-} $log]} {
  error "placement is not legal after the swaps: $message"
}
check_supplies

set odb_file [stage_path $::env(STAGE_NAME).odb]
set def_file [stage_path $::env(STAGE_NAME).def]
set gds_file [stage_path $::env(STAGE_NAME).gds]
write_db $odb_file
write_def $def_file

# stream out, as the final stage does
set tech_file [file join $::env(OBJECTS_DIR) klayout_swap.lyt]
file mkdir $::env(OBJECTS_DIR)
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) \
  --output $tech_file \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir [file dirname $def_file] >@ stdout 2>@ stderr
file delete $gds_file
exec {*}$::env(KLAYOUT_CMD) -zz \
  -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$def_file \
  -rd in_files=$::env(GDS_FILES) \
  -rd seal_file= \
  -rd out_file=$gds_file \
  -rd tech_file=$tech_file \
  -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
if {![file exists $gds_file]} {
  error "klayout wrote no $gds_file"
}
