# Shard abstract

read_db $::env(SHARD_PLACED)
set block [ord::get_db_block]

# Find the layers of the signal pins
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
puts "abstract: signal pins on $pin_layers"

# Block the shard's routing layers over its whole area
# The placed shard has no signal wires yet, so without these the top would route across it on the free layers.
# On a pin layer the blockage stops 0.3 um short of the north edge, so that the pins can be reached from outside.
# M6 is blocked only over the macros, since the shard keeps its signals out of the band above them.
set die [$block getDieArea]
set band_bottom {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    set band_bottom [$box yMin]
    odb::dbObstruction_destroy $obstruction
  }
}
if {$band_bottom eq {}} {
  error "abstract: the shard has no M6 obstruction north of its macros"
}
set pin_reach [ord::microns_to_dbu 0.3]
foreach name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $name]
  set top [$die yMax]
  if {$name eq "M6"} {
    set top $band_bottom
  } elseif {$name in $pin_layers} {
    set top [expr {$top - $pin_reach}]
  }
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $top
}

file mkdir $::env(SHARD_VIEWS)
write_abstract_lef $::env(SHARD_VIEWS)/flow_shard.lef
