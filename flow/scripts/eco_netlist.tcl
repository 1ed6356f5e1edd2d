source $::env(PROJECT_ROOT)/flow/scripts/open.tcl

# a synthesis netlist as a flat database, so that the patch stage can walk it beside the layout
read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)
puts "[file tail $::env(ECO_NETLIST)]: [llength [[ord::get_db_block] getInsts]] instances"
write_stage
