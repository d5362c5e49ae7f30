# Top scan insertion

read_db $::env(ENGINE_DIR)/2_4_pdn.odb
set_thread_count $::env(FLOW_THREADS)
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
  if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $name]} {
    error "scan: [$inst getName] ($name) has no scan twin"
  }
}

# Place roughly to find where the flops go
global_placement -skip_io -density 0.6

# Find the clock port behind a clock net, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the flops by clock domain
set core {}
set host {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set flop [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq "clk"} {
    lappend core $flop
  } elseif {$port eq "host_clk"} {
    lappend host $flop
  } else {
    error "scan: [$inst getName] is clocked from '$port', neither clk nor host_clk"
  }
}
puts "scan: [llength $core] core flops, [llength $host] host flops"

# Order flops in bands of eight rows, snaking east and west
proc snake {flops} {
  set band [ord::microns_to_dbu 2.16]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $flop 2}]
}

# Stitch one chain from scan_in through the flops to scan_out
# A chain must not end on the first stage of a synchronizer, so such a flop trades places with the one before it.
proc stitch {block chain order} {
  if {[string match *.first_stage* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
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

# Four core chains, one for each quarter of the spine from west to east
set core [lsort -integer -index 0 $core]
set count [llength $core]
for {set chain 0} {$chain < 4} {incr chain} {
  set members [lrange $core [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]
  stitch $block $chain [snake $members]
}

# One host chain
stitch $block 4 [snake $host]

write_db $::env(ENGINE_DIR)/3_1_scan.odb
