# Detailed routing helpers shared by the top's routing repair and its timing ECO
# The caller sets ::stage to its stage name, which names its log, and ::block and ::logs.

# Markers of a violation report: type, layer, box in um, nets and instances named as sources
proc read_markers {path} {
  if {![file exists $path]} {
    error "$::stage: no violation report $path"
  }
  set f [open $path]
  set lines [split [read $f] "\n"]
  close $f
  set markers {}
  set current {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    } elseif {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set current [dict create type $type nets {} insts {}]
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict lappend current nets $name
        } elseif {[regexp {^inst:(.+)$} $source -> name]} {
          dict lappend current insts $name
        }
      }
    } elseif {[regexp {^\s*comment:} $line]} {
      continue
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
                 x1 y1 x2 y2 layer]} {
      if {$current eq ""} {
        error "$::stage: a box without a violation type in $path: $line"
      }
      dict set current box [list $x1 $y1 $x2 $y2]
      dict set current layer $layer
      lappend markers $current
      set current {}
    } else {
      error "$::stage: unparsed line in $path: $line"
    }
  }
  return $markers
}

# A net or instance by the name that the report prints, which leaves out the database's escapes of brackets
proc find_named {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# Route again after the wires of the given nets are removed
# A pin without an access point (DRT-1231) on a net that was not touched stops the router at the end of its first
# pass. The router names the pin only in the log, which the make recipe writes to logs/STAGE.log, so the pin is
# read from there; its net is rerouted as well, and the router runs again.
proc reroute {nets report} {
  global block logs
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    if {![catch {detailed_route -output_drc $report -droute_end_iter 16 -verbose 1} message]} {
      return
    }
    if {![regexp {DRT-1231} $message]} {
      error "$::stage: detailed routing stopped: $message"
    }
    after 2000
    set log $logs/$::stage.log
    if {![file exists $log]} {
      error "$::stage: DRT-1231, and no log $log to read the pin from"
    }
    set f [open $log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $f]]
    close $f
    set added 0
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [find_named Inst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "$::stage: DRT-1231 names $pin, whose instance is not in the database"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$::stage: DRT-1231 names $pin, which has no net"
      }
      set net [$iterm getNet]
      if {[lsearch -exact $nets $net] < 0} {
        puts "$::stage: DRT-1231 on $pin, rerouting [$net getName] as well"
        lappend nets $net
        incr added
      }
    }
    if {!$added} {
      error "$::stage: DRT-1231 again on no new pin"
    }
  }
  error "$::stage: detailed routing stopped four times on pins without access"
}

