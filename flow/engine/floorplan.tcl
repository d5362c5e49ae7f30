# Top outline and rows

# Read the design
set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(SHARD_LEF)
read_verilog $::env(ENGINE_NETLIST)
link_design flow_engine

# Measure the shard
set shard [[ord::get_db] findMaster flow_shard]
set shard_width [ord::dbu_to_microns [$shard getWidth]]
set shard_height [ord::dbu_to_microns [$shard getHeight]]
puts "floorplan: shard $shard_width x $shard_height um"

# Size the die from four shards, three channels and the margins
# Shard origins step in 0.432 um, a common multiple of the site width and the M3 and M5 pitches, so that the shard pins stay on the top's tracks.
# The west and east margins are wider than the north and south ones, because each micron of width makes the 2:1 die
# half a micron taller, all of it in the spine, whose east-west wiring the detailed router could not clear at 52 um.
set step 0.432
set margin [expr {ceil(5.0 / $step) * $step}]
set side_margin [expr {ceil(19.4 / $step) * $step}]
set pitch [expr {floor(($shard_width + 12.0) / $step) * $step}]
set die_width [expr {2 * $side_margin + 3 * $pitch + $shard_width}]
set die_height [expr {floor($die_width / 2 / 0.270) * 0.270}]
set spine [expr {$die_height - 2 * $shard_height - 2 * $margin}]
puts [format "floorplan: die %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height [expr {$pitch - $shard_width}] $spine]
if {$spine < 13.0} {
  error "floorplan: the spine is $spine um tall, too small for the top's logic"
}

# Fill the core with rows, inset from the die so that the outer rails keep their vias
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.432 0.540 [expr {$die_width - 0.432}] [expr {$die_height - 0.540}]]
source $kit/openRoad/make_tracks.tcl

# Keep top signals on M2 to M7, below the M8 and M9 mesh
set_routing_layers -signal M2-M7 -clock M4-M7

write_db $::env(ENGINE_DIR)/2_1_floorplan.odb
