# a copy of an ECO result with some of the start database's cells shifted by one site, as a bad input
# for the size check
read_db $::env(ECO_BAD_START)
set start_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isBlock]} {
    dict set start_names [$inst getName] 1
  }
}

set database [odb::dbDatabase_create]
odb::read_db $database $::env(ECO_BAD_IN)
set block [[$database getChip] getBlock]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moves 0
foreach inst [$block getInsts] {
  if {$moves >= $::env(ECO_BAD_MOVES)} break
  if {![dict exists $start_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  incr moves
}
if {$moves != $::env(ECO_BAD_MOVES)} {
  error "shifted $moves cells, not $::env(ECO_BAD_MOVES)"
}
odb::write_db $database $::env(ECO_BAD_OUT)
