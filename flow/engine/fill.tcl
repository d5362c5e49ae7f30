# Top filler cells

read_db $::env(ENGINE_DIR)/6_3_eco_fix.odb

# Fill every gap in the rows
# Only plain fillers go in after routing, since decap cells can break spacing to the routed wires. Each gap takes
# the flavour of its neighbours' implant, so all three are offered.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check that the cells cover the rows exactly
# The rows stop at the shards' halos, so the shards take no row area.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  incr cell_area [expr {[$box getDX] * [$box getDY]}]
}
set empty [expr {($row_area - $cell_area) / [ord::microns_to_dbu 0.054] / [ord::microns_to_dbu 0.270]}]
puts "fill: $empty sites left empty"
if {$empty} {
  error "fill: $empty sites left empty"
}

write_db $::env(ENGINE_DIR)/7_fill.odb
