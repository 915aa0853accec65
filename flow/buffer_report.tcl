# ==============================================================
# buffer_report.tcl  Repair buffers by kind, endpoint and clock
# ==============================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc cell_area { inst } {
  set master [$inst getMaster]
  return [expr { double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu }]
}

proc is_hold { inst } {
  return [string match hold* [$inst getName]]
}

# --------------------------------------------------------------
# Kinds of inserted cells
# --------------------------------------------------------------
set kinds {hold rebuffer split clkbuf clkload load_slew input output port_buffer macro_clock}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  foreach kind $kinds {
    if { [string match ${kind}* [$inst getName]] } {
      incr count($kind)
      set area($kind) [expr { $area($kind) + [cell_area $inst] }]
      break
    }
  }
}

# --------------------------------------------------------------
# Clock branch of a register
# --------------------------------------------------------------
# The branch is the clock gate (or port) that a register's clock pin
# reaches through buffers and inverters.
proc clock_branch { inst } {
  set pin [$inst findITerm CLK]
  if { $pin == "NULL" } {
    return "-"
  }
  set net [$pin getNet]
  for { set depth 0 } { $depth < 40 && $net != "NULL" } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "undriven"
    }
    set source [$driver getInst]
    if { ![regexp {^(BUF|INV)} [[$source getMaster] getName]] } {
      return [$source getName]
    }
    set net "NULL"
    foreach iterm [$source getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
      }
    }
  }
  return "unknown"
}

proc is_register { inst } {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# --------------------------------------------------------------
# Hold chains
# --------------------------------------------------------------
# A chain starts at a hold buffer whose input is not driven by another
# one, and takes every hold buffer below it. Its endpoint class is that
# of the pins it reaches.
proc sink_class { iterm } {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  if { [[$inst getMaster] isBlock] } {
    return macro_pin
  }
  if { [is_register $inst] } {
    switch -- $pin {
      SI      { return scan_input }
      SE      { return scan_enable }
      D       { return data_input }
      default { return register_$pin }
    }
  }
  return logic
}

proc driver_class { net } {
  if { [llength [$net getBTerms]] } {
    return port
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return undriven
  }
  set inst [$driver getInst]
  if { [[$inst getMaster] isBlock] } {
    return macro
  }
  if { [is_register $inst] } {
    return register
  }
  return logic
}

set chains 0
foreach name {chain_count buffer_count chain_area_by length_count branch_count branch_pairs net_count} {
  set $name [dict create]
}
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  set input_net "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input_net [$iterm getNet]
    }
  }
  if { $input_net == "NULL" } {
    continue
  }
  set driver [$input_net getFirstOutput]
  if { $driver != "NULL" && [is_hold [$driver getInst]] } {
    continue
  }
  incr chains

  set buffers 0
  set chain_area 0.0
  set sinks {}
  set front [list $inst]
  while { [llength $front] } {
    set next {}
    foreach buffer $front {
      incr buffers
      set chain_area [expr { $chain_area + [cell_area $buffer] }]
      foreach out [$buffer getITerms] {
        if { ![$out isOutputSignal] || [$out getNet] == "NULL" } {
          continue
        }
        set net [$out getNet]
        if { [llength [$net getBTerms]] } {
          lappend sinks port
        }
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          if { [is_hold [$iterm getInst]] } {
            lappend next [$iterm getInst]
          } else {
            lappend sinks $iterm
          }
        }
      }
    }
    set front $next
  }

  set classes {}
  foreach sink $sinks {
    if { $sink == "port" } {
      dict set classes port 1
    } else {
      dict set classes [sink_class $sink] 1
    }
  }
  set class [join [lsort [dict keys $classes]] +]
  set source [driver_class $input_net]
  set key "$class from $source"
  dict incr chain_count $key
  dict incr buffer_count $key $buffers
  if { ![dict exists $chain_area_by $key] } {
    dict set chain_area_by $key 0.0
  }
  dict set chain_area_by $key [expr { [dict get $chain_area_by $key] + $chain_area }]
  dict incr length_count [expr { min($buffers, 10) }]

  # clock branches of the launching and capturing registers
  if { $source == "register" } {
    set launch [clock_branch [[$input_net getFirstOutput] getInst]]
    foreach sink $sinks {
      if { $sink != "port" && [is_register [$sink getInst]] } {
        set capture [clock_branch [$sink getInst]]
        set same [expr { $launch == $capture ? "same branch" : "other branch" }]
        dict incr branch_count "[sink_class $sink], $same" $buffers
        if { $launch != $capture } {
          dict incr branch_pairs "$launch -> $capture" $buffers
        }
        break
      }
    }
  }
  dict incr net_count [$input_net getName] $buffers
}

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------
set out [open $::env(FLOW_REPORT) w]
puts $out "inserted cells by kind"
foreach kind $kinds {
  puts $out [format "  %-14s %7d cells %10.1f um2" $kind $count($kind) $area($kind)]
}
puts $out ""
puts $out "hold chains by endpoint class and source ($chains chains)"
foreach key [lsort [dict keys $chain_count]] {
  puts $out [format "  %-44s %6d chains %7d buffers %9.1f um2" $key \
    [dict get $chain_count $key] [dict get $buffer_count $key] [dict get $chain_area_by $key]]
}
puts $out ""
puts $out "hold chains by length (10 means 10 or more)"
foreach length [lsort -integer [dict keys $length_count]] {
  puts $out [format "  %2d buffers %7d chains" $length [dict get $length_count $length]]
}
puts $out ""
puts $out "hold buffers of register-to-register chains by clock branch"
foreach key [lsort [dict keys $branch_count]] {
  puts $out [format "  %-44s %7d buffers" $key [dict get $branch_count $key]]
}
puts $out ""
puts $out "largest branch pairs (launch -> capture), by buffers"
set pairs {}
dict for {key value} $branch_pairs {
  lappend pairs [list $key $value]
}
foreach pair [lrange [lsort -integer -decreasing -index 1 $pairs] 0 19] {
  puts $out [format "  %-60s %6d" {*}$pair]
}
puts $out ""
puts $out "nets with the most hold buffers"
set nets {}
dict for {key value} $net_count {
  lappend nets [list $key $value]
}
foreach entry [lrange [lsort -integer -decreasing -index 1 $nets] 0 19] {
  puts $out [format "  %-60s %6d" {*}$entry]
}
close $out
