# Power grid

read_db $::env(ENGINE_DIR)/2_3_pins.odb
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the stock M5 and M6 straps where the top has rows
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# M7 straps over everything, the shards included
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.576 -pitch 10.24 -offset 2.0

# Main mesh on M8 and M9
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# Vias between the layers
# The V6 cuts are spread to 80 nm and the V8 cuts to 114 nm, since pdngen's default arrays break the deck's cut spacing there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Shards: M7 straps onto their M6 supply pins
define_pdn_grid -macro -name shards -cells flow_shard -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid shards -layers {M6 M7} -cut_pitch 0.08

pdngen

# List the feed points for the drop analysis
# Each 40 um tile has one VDD and one VSS bump, 16 um wide, at a quarter and three quarters of its width. A bump feeds
# every M9 strap of its net that crosses it, at three points along the strap.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int($die_width / 40)}]
set rows [expr {int($die_height / 40)}]
set x0 [expr {($die_width - 40 * $columns) / 2}]
set y0 [expr {($die_height - 40 * $rows) / 2}]
set sources [open $::env(ENGINE_DIR)/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} offset {10 30} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
        [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set bump_x [expr {$x0 + 40 * $column + $offset}]
      set bump_y [expr {$y0 + 40 * $row + 20}]
      foreach strap $straps {
        lassign $strap x bottom top
        if {abs($x - $bump_x) > 8} continue
        foreach y [list [expr {$bump_y - 6}] $bump_y [expr {$bump_y + 6}]] {
          if {$y >= $bottom && $y <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
  }
  if {![llength $points]} {
    error "pdn: no M9 strap of $net under its bumps"
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "pdn: [llength $points] feed points for $net under [expr {$columns * $rows}] bumps"
}
close $sources

write_db $::env(ENGINE_DIR)/2_4_pdn.odb
