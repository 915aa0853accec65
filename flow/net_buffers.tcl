# ==============================================================
# net_buffers.tcl  Timing buffers by the net that they serve
# ==============================================================
# Slack here comes from placement parasitics on whatever stage FLOW_DB
# holds. It sorts the nets into classes and is not a sign-off figure.

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc cell_area { inst } {
  set master [$inst getMaster]
  return [expr { double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu }]
}

proc is_timing_buffer { inst } {
  return [regexp {^(rebuffer|split|load_slew)} [$inst getName]]
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The unit of a cell: its first name component, with a second one for
# the back end's sub-units; lane indices fold to [*].
proc unit_of { name } {
  set parts [split [string map {\\ {}} $name] .]
  if { [llength $parts] < 2 } {
    return "(top)"
  }
  set unit [lindex $parts 0]
  set second [lindex $parts 1]
  if { [llength $parts] > 2 && [regexp {^(u_|g_)} $second] } {
    append unit . $second
  }
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  return $unit
}

proc sink_kind { iterm } {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if { [[$inst getMaster] isBlock] } {
    return macro
  }
  if { [string match ICG* $master] } {
    return "gate $pin"
  }
  if { [regexp {^(DFF|SDF)} $master] } {
    return "register $pin"
  }
  return logic
}

proc bucket { value edges } {
  set low 0
  foreach edge $edges {
    if { $value <= $edge } {
      return [format "%s-%s" $low $edge]
    }
    set low $edge
  }
  return ">$low"
}

# --------------------------------------------------------------
# Root nets
# --------------------------------------------------------------
set roots [dict create]
set total_buffers 0
set total_area 0.0
foreach inst [$block getInsts] {
  if { ![is_timing_buffer $inst] } {
    continue
  }
  incr total_buffers
  set total_area [expr { $total_area + [cell_area $inst] }]
  set net [input_net $inst]
  for { set depth 0 } { $depth < 200 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![is_timing_buffer [$driver getInst]] } {
      break
    }
    set net [input_net [$driver getInst]]
  }
  if { $net == "NULL" } {
    continue
  }
  set key [$net getName]
  if { ![dict exists $roots $key] } {
    dict set roots $key [list $net 0 0.0]
  }
  lassign [dict get $roots $key] n count area
  dict set roots $key [list $n [expr { $count + 1 }] [expr { $area + [cell_area $inst] }]]
}

set rows {}
dict for {key entry} $roots {
  lassign $entry net count area
  set driver [$net getFirstOutput]
  set xs {}
  set ys {}
  if { $driver != "NULL" } {
    set dname [[$driver getInst] getName]
    set unit [unit_of $dname]
    lassign [$driver getAvgXY] ok x y
    if { $ok } {
      lappend xs $x
      lappend ys $y
    }
    set slack [get_property [sta::db_to_sta_pin $driver] slack_max]
  } elseif { [llength [$net getBTerms]] } {
    set dname "port [[lindex [$net getBTerms] 0] getName]"
    set unit "(port)"
    set slack ""
  } else {
    set dname "undriven"
    set unit "-"
    set slack ""
  }
  if { $slack == "" || $slack == "INF" || $slack == "-INF" } {
    set slack 1e9
  }
  # sinks through the buffer tree
  set kinds [dict create]
  set fanout 0
  set front [list $net]
  while { [llength $front] } {
    set next {}
    foreach n $front {
      foreach bterm [$n getBTerms] {
        if { [$bterm getIoType] == "OUTPUT" } {
          incr fanout
          dict set kinds port 1
        }
      }
      foreach iterm [$n getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_timing_buffer $inst] } {
          set out [output_net $inst]
          if { $out != "NULL" } {
            lappend next $out
          }
          continue
        }
        incr fanout
        dict set kinds [sink_kind $iterm] 1
        lassign [$iterm getAvgXY] ok x y
        if { $ok } {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    set front $next
  }
  set hp 0.0
  if { [llength $xs] } {
    set hp [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
  }
  set kind [join [lsort [dict keys $kinds]] +]
  if { [string match "*gate ENA*" $kind] } {
    set kind_class "clock gate enables"
  } elseif { [string match "*macro*" $kind] } {
    set kind_class "macro pins"
  } elseif { [string match "*port*" $kind] } {
    set kind_class "ports"
  } elseif { $kind == "register D" } {
    set kind_class "register data only"
  } elseif { [string match "*register SE*" $kind] } {
    set kind_class "scan enable"
  } else {
    set kind_class "logic and registers"
  }
  lappend rows [list $key $dname $unit $fanout $hp $slack $count $area $kind_class]
}

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------
proc add { table key count area } {
  upvar $table t
  if { ![dict exists $t $key] } {
    dict set t $key [list 0 0 0.0]
  }
  lassign [dict get $t $key] nets buffers sum
  dict set t $key [list [expr { $nets + 1 }] [expr { $buffers + $count }] [expr { $sum + $area }]]
}

foreach name {by_unit by_fanout by_box by_slack by_kind by_group} {
  set $name [dict create]
}
foreach row $rows {
  lassign $row key dname unit fanout hp slack count area kind_class
  add by_unit $unit $count $area
  add by_fanout [bucket $fanout {1 4 16 64 256}] $count $area
  add by_box [bucket [expr { round($hp) }] {10 25 50 100 200}] $count $area
  if { $slack > 1e8 } {
    add by_slack "untimed" $count $area
  } else {
    add by_slack [bucket [expr { round($slack) }] {0 20 50 100 200}] $count $area
  }
  add by_kind $kind_class $count $area
  regsub -all {\[[0-9]+\]} $dname {[*]} group
  regsub -all {_[0-9]+_$} $group {_N_} group
  add by_group "$unit $group" $count $area
}

proc print_table { out title table } {
  puts $out $title
  set entries {}
  dict for {key value} $table {
    lappend entries [list $key {*}$value]
  }
  foreach entry [lsort -real -decreasing -index 3 $entries] {
    lassign $entry key nets buffers area
    puts $out [format "  %-40s %7d nets %7d buffers %9.1f um2" $key $nets $buffers $area]
  }
  puts $out ""
}

set out [open $::env(FLOW_REPORT) w]
puts $out [format "timing buffers %d, %.1f um2, on %d root nets (%s)" \
  $total_buffers $total_area [llength $rows] [file tail $::env(FLOW_DB)]]
puts $out "slack: setup at the driver, slow corner, placement parasitics, tree propagated"
puts $out ""
print_table $out "by the driver's unit" $by_unit
print_table $out "by fanout (sinks of the original net)" $by_fanout
print_table $out "by half perimeter of driver and sinks (um)" $by_box
print_table $out "by worst setup slack at the driver (ps)" $by_slack
print_table $out "by the kind of sinks" $by_kind

puts $out "driver groups with the most buffer area (bit indices folded)"
set entries {}
dict for {key value} $by_group {
  lappend entries [list $key {*}$value]
}
foreach entry [lrange [lsort -real -decreasing -index 3 $entries] 0 29] {
  lassign $entry key nets buffers area
  puts $out [format "  %-64s %6d nets %6d buffers %8.1f um2" $key $nets $buffers $area]
}
puts $out ""

puts $out "root nets with the most buffer area"
puts $out [format "  %-44s %-18s %6s %7s %8s %5s %7s  %s" net unit fanout "hp um" "slack" bufs "um2" sinks]
foreach row [lrange [lsort -real -decreasing -index 7 $rows] 0 39] {
  lassign $row key dname unit fanout hp slack count area kind_class
  set shown [expr { $slack > 1e8 ? "-" : [format %.1f $slack] }]
  puts $out [format "  %-44s %-18s %6d %7.1f %8s %5d %7.1f  %s" [string range $key 0 43] $unit $fanout $hp $shown $count $area $kind_class]
}
close $out
