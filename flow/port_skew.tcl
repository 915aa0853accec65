# ==============================================================
# port_skew.tcl  Port registers' clock arrival on the routed design
# ==============================================================
# The sign-off holds every register on a port path within 5% of the
# period of the clock's mean arrival. Layout 16's base revision had two
# registers behind a small gate 47.7 ps late, under a BUFx4 that drove
# five long branches. A late port register's weakest clock buffer is
# sized up to FLOW_PORT_SKEW_CELL and the design routed again, until
# none is later than FLOW_PORT_SKEW_AIM (ps) or three rounds have run.
# Where every buffer above a late register is already that strong, the
# clock gate above it and the buffers between the gate and the register
# take their SLVT twins, which have the same pins, so no wire changes.
# Layout 19's base revision had 604 registers behind such gates up to
# 57.8 ps late, and the sign-off read 52.2 ps against its 47.05; with the
# swap of 50 cells the flow read 39.8 ps.

set aim    $::env(FLOW_PORT_SKEW_AIM)
set strong [[ord::get_db] findMaster $::env(FLOW_PORT_SKEW_CELL)]
set block  [ord::get_db_block]

proc arrival_of { pin } {
  set value [get_property $pin arrival_max_rise]
  if { $value == "" || $value == "INF" || $value == "-INF" } {
    return ""
  }
  return $value
}

# Clock buffers from a register's clock pin up to the root.
proc clock_buffers { inst } {
  set found {}
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 40 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match BUF* $master] } {
      lappend found $cell
    }
    set net "NULL"
    foreach iterm [$cell getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} } {
        set net [$iterm getNet]
      }
    }
  }
  return $found
}

# The clock gate above a register and the buffers below it, in LVT.
proc gate_branch { inst } {
  set found {}
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 10 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match BUF*_ASAP7_75t_L $master] } {
      lappend found $cell
      set net [[$cell findITerm A] getNet]
      continue
    }
    if { [string match ICG*_ASAP7_75t_L $master] } {
      lappend found $cell
      return $found
    }
    return {}
  }
  return {}
}

for { set round 1 } { $round <= 3 } { incr round } {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  # mean arrival of the clock's registers
  set clock [get_clocks clk]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set value [arrival_of $pin]
    if { $value != "" } {
      lappend arrivals $value
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]

  # registers on port paths
  set ports [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    catch { dict set ports [get_full_name [get_property [get_property $path endpoint] instance]] 1 }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    catch { dict set ports [get_full_name [get_property [get_property $path startpoint] instance]] 1 }
  }

  set late {}
  set worst 0.0
  foreach name [dict keys $ports] {
    set pin [get_pins -quiet $name/CLK]
    if { $pin == "" || ![regexp {^(DFF|SDF)} [get_property [get_cells $name] ref_name]] } {
      continue
    }
    set value [arrival_of $pin]
    if { $value == "" } {
      continue
    }
    set offset [expr { $value - $mean }]
    set worst [expr { max($worst, abs($offset)) }]
    if { $offset > $aim } {
      lappend late [list $name $offset]
    } elseif { $offset < -$aim } {
      utl::warn FLW 951 [format "%s reaches its clock %.1f ps before the mean." $name [expr { -$offset }]]
    }
  }
  utl::info FLW 950 [format "Port skew round %d: %d port registers, mean arrival %.1f ps, worst offset %.1f ps, %d later than %.1f ps." \
    $round [dict size $ports] $mean $worst [llength $late] $aim]
  if { ![llength $late] } {
    break
  }

  # the weakest buffer above each late register, each sized once
  set sized [dict create]
  set swapped [dict create]
  foreach entry $late {
    lassign $entry name offset
    set weakest ""
    foreach cell [clock_buffers [$block findInst $name]] {
      set width [[$cell getMaster] getWidth]
      if { $width < [$strong getWidth] && ($weakest == "" || $width < [[$weakest getMaster] getWidth]) } {
        set weakest $cell
      }
    }
    if { $weakest == "" } {
      set branch [gate_branch [$block findInst $name]]
      if { [llength $branch] } {
        foreach cell $branch {
          dict set swapped [$cell getName] $cell
        }
        continue
      }
      utl::warn FLW 952 [format "%s is %.1f ps late and has no clock buffer left to size up." $name $offset]
      continue
    }
    utl::info FLW 953 [format "%s is %.1f ps late, under %s (%s)." $name $offset \
      [$weakest getName] [[$weakest getMaster] getName]]
    dict set sized [$weakest getName] $weakest
  }
  dict for {name cell} $sized {
    utl::info FLW 954 "$name goes from [[$cell getMaster] getName] to [$strong getName]."
    $cell swapMaster $strong
  }
  dict for {name cell} $swapped {
    set from [[$cell getMaster] getName]
    set to [string map {_ASAP7_75t_L _ASAP7_75t_SL} $from]
    set master [[ord::get_db] findMaster $to]
    if { $master == "NULL" } {
      utl::warn FLW 956 "$name ($from) has no SLVT twin."
      continue
    }
    $cell swapMaster $master
    utl::info FLW 955 "$name goes from $from to $to."
  }
  if { ![dict size $sized] && ![dict size $swapped] } {
    break
  }
  detailed_placement
  detailed_route -output_drc [file join $::env(REPORTS_DIR) port_skew_drc.rpt]
}
