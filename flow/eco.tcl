# ==============================================================
# eco.tcl  Engineering change 1 on a routed release layout
# ==============================================================

foreach library $::env(FLOW_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)

source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco1_
set report [open $::env(ECO_REPORT) w]

# Fillers and decaps make room for the new cells and come back at the end.
remove_fillers
global_route -start_incremental

proc note {text} {
  puts $::report $text
  puts $text
}

proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "ECO: no cell $name in the layout"
  }
  return $inst
}

# New cells and nets keep the new netlist's names behind a prefix, since
# the release layout reuses the same numbers. Registers keep their names.
proc new_name {name} {
  set dot [string last . $name]
  return [escaped "[string range $name 0 $dot]$::prefix[string range $name [expr {$dot + 1}] end]"]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# --------------------------------------------------------------
# Release nets, with their buffered copies
# --------------------------------------------------------------
set start_insts [llength [$block getInsts]]
set root_net [dict create]
foreach entry $eco_old_nets {
  lassign $entry net routed
  set found [$block findNet [escaped $routed]]
  if {$found eq "NULL"} {
    set found [$block findNet $routed]
  }
  if {$found eq "NULL"} {
    error "ECO: no net $routed in the layout"
  }
  dict set root_net $net $found
}

# A copy is the output of a buffer below the root. Delay cells are left
# out, since their outputs come late on purpose.
proc copies {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# --------------------------------------------------------------
# New cells and nets
# --------------------------------------------------------------
set new_net [dict create]
set new_insts [list]
set new_registers [list]
set old_pins [list]
set scan_cell $::env(ECO_SCAN_CELL)

proc net_for {name} {
  if {![dict exists $::new_net $name]} {
    set net [odb::dbNet_create $::block [new_name $name]]
    if {$net eq "NULL"} {
      error "ECO: cannot make net [new_name $name]"
    }
    dict set ::new_net $name $net
  }
  return [dict get $::new_net $name]
}

foreach entry $eco_cells {
  set name [lindex $entry 0]
  set master_name [lindex $entry 1]
  set register [lindex $entry 2]
  if {$register} {
    set master_name $scan_cell
    set inst_name [escaped $name]
  } else {
    set inst_name [new_name $name]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: cannot make cell $inst_name"
  }
  lappend new_insts $inst
  if {$register} {
    lappend new_registers $inst
  }
  foreach pin_entry [lrange $entry 3 end] {
    lassign $pin_entry pin kind net
    if {$register && $pin eq "CLK"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $master_name has no pin $pin"
    }
    if {$kind eq "new"} {
      $iterm connect [net_for $net]
    } else {
      $iterm connect [dict get $root_net $net]
      lappend old_pins [list $iterm $net]
    }
  }
}

# --------------------------------------------------------------
# Changed endpoints
# --------------------------------------------------------------
set touched [dict create]
set released [list]
foreach entry $eco_rewired {
  lassign $entry name pin kind net
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  dict set touched [$old_net getName] $old_net
  lappend released $old_net
  $iterm disconnect
  if {$kind eq "new"} {
    $iterm connect [net_for $net]
  } else {
    $iterm connect [dict get $root_net $net]
    lappend old_pins [list $iterm $net]
  }
}

# --------------------------------------------------------------
# Sweep of cells left without a load
# --------------------------------------------------------------
proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set removed [list]
set removed_area 0.0
set queue $released
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net isSpecial] || [has_load $net]} {
    continue
  }
  set inst [driver_inst $net]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]
      || [$net getSigType] eq "CLOCK" || [$inst isDoNotTouch]} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    dict set touched [$other getName] $other
    if {![$iterm isOutputSignal]} {
      lappend queue $other
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  set removed_area [expr {$removed_area + [$master getWidth] * [$master getHeight] / 1e6}]
  odb::dbInst_destroy $inst
}

# nets left with no pin at all
set dropped_nets 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr dropped_nets
  }
}
note "cells added        [llength $new_insts] ([llength $new_registers] registers)"
note "cells removed      [llength $removed] ([format %.3f $removed_area] um2), nets removed $dropped_nets"
foreach line [lsort $removed] {
  puts $report "  removed $line"
}

# --------------------------------------------------------------
# Places of the new cells
# --------------------------------------------------------------
# Each new cell goes to the mean of the cells and ports on its nets,
# found again and again as the new cells around it settle.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}

proc pin_place {iterm} {
  return [center [$iterm getInst]]
}

proc net_places {net skip} {
  set places [list]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq $skip} {
      continue
    }
    if {[dict exists $::is_new [$inst getName]]} {
      lappend places [dict get $::estimate [$inst getName]]
    } else {
      lappend places [center $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}

proc mean {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  set count [llength $places]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set estimate [dict create]
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_insts {
  dict set estimate [$inst getName] $middle
}

# Only the release side of the old nets counts while the new cells are
# placed: the driver, not the loads that a root already has.
proc cell_places {inst} {
  set places [list]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[dict exists $::new_net_names [$net getName]]} {
      lappend places {*}[net_places $net [$inst getName]]
    } else {
      set driver [driver_inst $net]
      if {$driver ne "NULL"} {
        lappend places [center $driver]
      } else {
        lappend places {*}[net_places $net [$inst getName]]
      }
    }
  }
  return $places
}

set new_net_names [dict create]
dict for {name net} $new_net {
  dict set new_net_names [$net getName] 1
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    set places [cell_places $inst]
    if {[llength $places]} {
      dict set estimate [$inst getName] [mean $places]
    }
  }
}

# --------------------------------------------------------------
# Nearest copy of each release net
# --------------------------------------------------------------
set copies_used 0
foreach entry $old_pins {
  lassign $entry iterm net
  set inst [$iterm getInst]
  set here [expr {[dict exists $is_new [$inst getName]] ? [dict get $estimate [$inst getName]] : [center $inst]}]
  set best [dict get $root_net $net]
  set best_distance inf
  foreach copy [copies [dict get $root_net $net]] {
    set driver [driver_inst $copy]
    if {$driver eq "NULL"} {
      continue
    }
    set gap [distance $here [center $driver]]
    if {$gap < $best_distance} {
      set best $copy
      set best_distance $gap
    }
  }
  if {[$best getName] ne [[$iterm getNet] getName]} {
    $iterm disconnect
    $iterm connect $best
    incr copies_used
  }
  dict set touched [$best getName] $best
}
note "release nets       [dict size $root_net], [llength $old_pins] new pins on them, $copies_used on a buffered copy"

# --------------------------------------------------------------
# Clock and scan of the new registers
# --------------------------------------------------------------
# Each new register takes the clock leaf of the nearest register on an
# ungated leaf of clk, at most ECO_LEAF_SINKS new sinks a leaf, and goes
# into a scan chain right after the nearest scan flip-flop of a chain that
# can take it. The chains stay within one flip-flop of each other, as the
# shift check asks, so each takes two or three new registers.
set leaf_pattern $::env(ECO_LEAF_PATTERN)
set leaf_sinks $::env(ECO_LEAF_SINKS)
set scan_flops [list]
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  set clk [$inst findITerm CLK]
  if {$si eq "NULL" || $clk eq "NULL" || [$clk getNet] eq "NULL"} {
    continue
  }
  lappend scan_flops [list $inst [center $inst] [[$clk getNet] getName]]
}

# the chains, from each scan input through buffers, inverters and delay
# cells, which repair put on some stitches
proc scan_next {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}
set chain_of [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set count 0
  set flop [scan_next [$bterm getNet]]
  while {$flop ne "NULL" && ![dict exists $chain_of [$flop getName]]} {
    dict set chain_of [$flop getName] $chain
    incr count
    set output [[$flop findITerm QN] getNet]
    set flop [expr {$output eq "NULL" ? "NULL" : [scan_next $output]}]
  }
  dict set chain_length $chain $count
}
set chains [dict size $chain_length]
set total [llength $new_registers]
dict for {chain count} $chain_length {
  incr total $count
}
set chain_floor [expr {$total / $chains}]
set chain_extra [expr {$total % $chains}]
note "scan chains        $chains, [dict size $chain_of] flip-flops traced, [expr {$total - [dict size $chain_of]}] to add"

proc chain_open {chain} {
  set length [dict get $::chain_length $chain]
  if {$length < $::chain_floor} {
    return 1
  }
  if {$length > $::chain_floor} {
    return 0
  }
  set full 0
  dict for {other count} $::chain_length {
    if {$count > $::chain_floor} {
      incr full
    }
  }
  return [expr {$full < $::chain_extra}]
}
set leaf_added [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
  set here [dict get $estimate [$inst getName]]
  set best ""
  set best_distance inf
  foreach entry $scan_flops {
    lassign $entry flop place leaf
    if {![string match $leaf_pattern $leaf]} {
      continue
    }
    if {[dict exists $leaf_added $leaf] && [dict get $leaf_added $leaf] >= $leaf_sinks} {
      continue
    }
    set gap [distance $here $place]
    if {$gap < $best_distance} {
      set best $entry
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "ECO: no clock leaf left for [$inst getName]"
  }
  lassign $best flop place leaf
  dict incr leaf_added $leaf
  set leaf_net [$block findNet $leaf]
  [$inst findITerm CLK] connect $leaf_net
  dict set touched $leaf $leaf_net

  # after the nearest flip-flop whose output feeds a scan input directly
  set best ""
  set best_distance inf
  foreach entry $scan_flops {
    lassign $entry flop place leaf
    if {![dict exists $chain_of [$flop getName]] || ![chain_open [dict get $chain_of [$flop getName]]]} {
      continue
    }
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set next ""
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        set next $load
      }
    }
    if {$next eq ""} {
      continue
    }
    set gap [distance $here $place]
    if {$gap < $best_distance} {
      set best [list $flop $next]
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "ECO: no scan chain near [$inst getName]"
  }
  lassign $best flop next
  set chain_net [[$flop findITerm QN] getNet]
  set own_net [[$inst findITerm QN] getNet]
  if {$own_net eq "NULL"} {
    set own_net [odb::dbNet_create $block "${prefix}scan_[llength $scan_flops]_[$inst getId]"]
    [$inst findITerm QN] connect $own_net
  }
  [$inst findITerm SI] connect $chain_net
  $next disconnect
  $next connect $own_net
  [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
  foreach net [list $chain_net $own_net [[$flop findITerm SE] getNet]] {
    dict set touched [$net getName] $net
  }
  set chain [dict get $chain_of [$flop getName]]
  dict set chain_of [$inst getName] $chain
  dict incr chain_length $chain
  lappend scan_flops [list $inst $here [$leaf_net getName]]
  puts $report "  register [$inst getName] clock [$leaf_net getName] chain $chain after [$flop getName]"
}
note "new registers      [llength $new_registers] on [dict size $leaf_added] clock leaves"
note "chain lengths      [lsort -integer -unique [dict values $chain_length]]"

# --------------------------------------------------------------
# Legal places
# --------------------------------------------------------------
# Every release cell is locked, so the legalizer moves only new cells,
# into free sites next to their estimates.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} {
    set place [dict get $estimate [$inst getName]]
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] \
      [expr {[lindex $place 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  } else {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set moved 0.0
foreach inst $new_insts {
  set gap [distance [dict get $estimate [$inst getName]] [center $inst]]
  set moved [expr {max($moved, $gap / double([$block getDbUnitsPerMicron]))}]
  puts $report "  placed [$inst getName] [[$inst getMaster] getName] at [center $inst]"
}
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
note [format "legalizer moved a new cell %.2f um at most" $moved]
check_placement

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
note "nets rerouted      $rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer [lindex [split $::env(ECO_SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_SIGNAL_LAYERS) -] 1] -verbose 0
filler_placement $::env(ECO_FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement
close $report
write_db $::env(ECO_OUT_DB)
