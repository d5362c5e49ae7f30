# Floorplan with one shard moved

# Shift u_shard2 east by 4 um, which widens the channel west of it past 12 um.
read_db $::env(GOOD_DB)
set shard [[ord::get_db_block] findInst u_shard2]
$shard setPlacementStatus PLACED
lassign [$shard getLocation] x y
$shard setLocation [expr {$x + [ord::microns_to_dbu 4.0]}] $y
write_db $::env(BAD_DB)
