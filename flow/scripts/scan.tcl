# Shard scan insertion

read_db $::env(SHARD_DIR)/3_pdn.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Swap every flop for its scan twin
# scan_replace crashes on this kit, so each flop is rebuilt here with the same name and nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour] ${name}.scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

# Check that no plain flop or latch is left
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
        error "scan: [$inst getName] ($name) has no scan twin"
    }
}

# Place roughly to find where the flops go
global_placement -skip_io -density 0.6
source [file join [file dirname [info script]] pins.tcl]

# Split the flops into four chains at the quartiles of x
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set band [ord::microns_to_dbu 2.16]

for {set chain 0} {$chain < 4} {incr chain} {
    set members [lrange $flops [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]

    # Order the chain down its west half and back up its east half, snaking within bands of eight rows
    set middle [lindex $members [expr {[llength $members] / 2}] 0]
    set west {}
    set east {}
    foreach flop $members {
        lassign $flop x y inst
        set row [expr {$y / $band}]
        if {$x < $middle} {
            lappend west [list [expr {-$row}] [expr {$row % 2 ? -$x : $x}] $inst]
        } else {
            lappend east [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
    }
    set order [concat \
        [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $west]] {lindex $flop 2}] \
        [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $east]] {lindex $flop 2}]]

    # Stitch scan_in through every flop to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName].QN"]
            $output connect $previous
        }
    }

    # Take scan_out off its tie and onto the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {!$loads} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    puts "scan: chain $chain has [llength $order] flops"
}

write_db $::env(SHARD_DIR)/4_scan.odb
