# Shard placement

read_db $::env(ENGINE_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Find the shards in name order
set shards {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "flow_shard"} {
    lappend shards [$inst getName]
  }
}
set shards [lsort -dictionary $shards]
if {[llength $shards] != 8} {
  error "shards: found [llength $shards] flow_shard instances, expected 8"
}
set master [[$block findInst [lindex $shards 0]] getMaster]
set shard_width [ord::dbu_to_microns [$master getWidth]]
set shard_height [ord::dbu_to_microns [$master getHeight]]

# Columns step as in the outline, centred across the die
set step 0.432
set pitch [expr {floor(($shard_width + 12.0) / $step) * $step}]
set margin [expr {round(($die_width - 3 * $pitch - $shard_width) / 2 / $step) * $step}]

# Rows of four, the north row mirrored so that every shard's pins face the spine
set south_y [expr {ceil(5.0 / 0.270) * 0.270}]
set north_y [expr {floor(($die_height - 5.0 - $shard_height) / 0.270) * 0.270}]
foreach name $shards {
  regexp {(\d+)$} $name -> index
  set column [expr {$index % 4}]
  set x [expr {$margin + $column * $pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX
  }
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "shards: %s at %.3f %.3f %s" $name \
    [ord::dbu_to_microns [lindex [$inst getLocation] 0]] \
    [ord::dbu_to_microns [lindex [$inst getLocation] 1]] [$inst getOrient]]
}

# Cut the rows under each shard with a keep-out, then add taps
# The keep-out is one row deeper above and below a shard than the power grid's halo. With both at 1.08 um the
# spine's edge rows had their outer VDD rail on the grid's boundary, where no strap reached it, and sign-off read
# 20.2 mV of drop on it (run engine-route-2).
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.35

# Keep the top's logic on the spine
# Soft blockages cover both shard rows with their channels and margins. The placer keeps logic out of them, while buffers, taps and fill may still go there.
set spine_bottom [expr {$south_y + $shard_height}]
set spine_top $north_y
foreach area [list [list 0 0 $die_width $spine_bottom] [list 0 $spine_top $die_width $die_height]] {
  lassign [lmap value $area {ord::microns_to_dbu $value}] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

write_db $::env(ENGINE_DIR)/2_2_shards.odb
