# Pin placement

read_db $::env(ENGINE_DIR)/2_2_shards.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Find the spine and the middle channel from the placed shards
set spine_bottom 0
set spine_top $die_height
set west_of_middle 0
set east_of_middle $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "flow_shard"} continue
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {$bottom < $die_height / 2} {
    set spine_bottom [expr {max($spine_bottom, $top)}]
  } else {
    set spine_top [expr {min($spine_top, $bottom)}]
  }
  if {$right < $die_width / 2} {
    set west_of_middle [expr {max($west_of_middle, $right)}]
  } else {
    set east_of_middle [expr {min($east_of_middle, $left)}]
  }
}
set middle [expr {($west_of_middle + $east_of_middle) / 2}]
puts [format "pins: spine %.3f to %.3f um, middle channel at %.3f um" $spine_bottom $spine_top $middle]

# Clocks at the centre of the north edge, over the middle channel
# Both sit on M7 tracks, so the trunk can drop straight down the channel.
set track [expr {round(($middle - 0.016) / 0.064) * 0.064 + 0.016}]
place_pin -pin_name clk -layer M7 -location [list $track $die_height] \
  -pin_size {0.032 0.512} -force_to_die_boundary
place_pin -pin_name host_clk -layer M7 -location [list [expr {$track - 2.048}] $die_height] \
  -pin_size {0.032 0.512} -force_to_die_boundary

# Ingress pipes and the core reset on the west edge, beside the spine
set_io_pin_constraint -region left:$spine_bottom-$spine_top \
  -pin_names [get_ports {ing0_* ing1_* rst_n}]

# Results on the east edge, beside the spine
set_io_pin_constraint -region right:$spine_bottom-$spine_top \
  -pin_names [get_ports {res0_* res1_*}]

# Host DMA and host reset on the north edge, above the host logic
set_io_pin_constraint -region top:[expr {$middle - 64}]-[expr {$middle + 64}] \
  -pin_names [get_ports {dma_* host_rst_n}]

# Scan on the south edge
set_io_pin_constraint -region bottom:[expr {$middle - 48}]-[expr {$middle + 48}] \
  -pin_names [get_ports {scan_*}]

# Place the rest on M4 and M6 at the sides, M7 at the top and bottom
# No other pin comes within 1 um of a clock pin. The clock nets' non-default rule and their long pins break the
# parallel-run spacing to a data pin on the next track (host_clk between two DMA data pins, run engine-drt-6).
set clock_keepouts {}
foreach x [list $track [expr {$track - 2.048}]] {
  lappend clock_keepouts -exclude top:[expr {$x - 1.0}]-[expr {$x + 1.032}]
}
place_pins -hor_layers {M4 M6} -ver_layers {M7} -min_distance 2 -min_distance_in_tracks {*}$clock_keepouts

write_db $::env(ENGINE_DIR)/2_3_pins.odb
