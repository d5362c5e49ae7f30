# Shard pins

# Requests on the west half of the north edge and results on the east half, facing the spine
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set_io_pin_constraint -pin_names {req_* rst_n} \
    -region [format "top:%.3f-%.3f" [expr {0.05 * $die_width}] [expr {0.45 * $die_width}]]
set_io_pin_constraint -pin_names {rsp_* vic_*} \
    -region [format "top:%.3f-%.3f" [expr {0.55 * $die_width}] [expr {0.95 * $die_width}]]
set_io_pin_constraint -pin_names {clk scan_en} \
    -region [format "top:%.3f-%.3f" [expr {0.47 * $die_width}] [expr {0.53 * $die_width}]]

# Each chain runs in its own quarter of the shard, from west to east
for {set chain 0} {$chain < 4} {incr chain} {
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
        -region [format "top:%.3f-%.3f" [expr {($chain + 0.3) * $die_width / 4}] [expr {($chain + 0.7) * $die_width / 4}]]
}

# Place them on M5, the vertical layer of the north edge
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude bottom:*
