# ==============================================================
# macros.tcl  Fold-table and elastic-buffer macro placement
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_llx [expr { double([$core xMin]) / $dbu }]
set core_lly [expr { double([$core yMin]) / $dbu }]
set core_urx [expr { double([$core xMax]) / $dbu }]
set core_ury [expr { double([$core yMax]) / $dbu }]
set core_width [expr { $core_urx - $core_llx }]

proc macros_of { master_name } {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend named [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }]
}

proc by_pattern { insts pattern } {
  set found {}
  foreach inst $insts {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# The router reaches the SRAMs' M4 pins only on tracks, so each macro is
# put on the track grid, which moves it by up to half an M4 pitch. A macro
# pushed out of the core goes back in by one pitch.
proc place_at { inst x y orient } {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set core  [$block getCoreArea]
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  lassign [$inst getLocation] left bottom
  if { [$box yMin] < [$core yMin] } {
    set bottom [expr { $bottom + $pitch }]
  } elseif { [$box yMax] > [$core yMax] } {
    set bottom [expr { $bottom - $pitch }]
  }
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -exact -orientation $orient \
    -location [list [expr { double($left) / $dbu }] [expr { double($bottom) / $dbu }]]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] left bottom
  puts [format "macro %-50s %-5s at %9.3f %9.3f" [$inst getName] $orient \
    [expr { double($left) / $dbu }] [expr { double($bottom) / $dbu }]]
}

# --------------------------------------------------------------
# Fold-table macros
# --------------------------------------------------------------
# Lanes 0-3 stand on the south edge and lanes 4-7 on the north edge, in
# back-to-back pairs. Pins are on the west edge at R0, so the first macro
# of a pair keeps R0 or MX and the second is mirrored, and the channel
# between the pairs faces two pin edges.
set fold [macros_of fakeram_256x128]
if { [llength $fold] != 8 } {
  utl::error FLW 910 "Expected 8 fakeram_256x128 macros, found [llength $fold]."
}
set fold_width   16.72
set fold_height  84.0
set fold_start   [expr { $core_llx + $::env(FLOW_FOLD_X_SHARE) * $core_width }]
set fold_channel $::env(FLOW_FOLD_CHANNEL)

# Positions are rounded up to the site grid, so abutting macros never
# overlap by a rounding step.
proc on_sites { x } {
  return [expr { ceil($x / 0.054 - 1e-6) * 0.054 }]
}

for { set lane 0 } { $lane < 8 } { incr lane } {
  set slot [expr { $lane % 4 }]
  set pair [expr { $slot / 2 }]
  set x [on_sites [expr { $fold_start + $pair * (2 * $fold_width + $fold_channel) }]]
  if { $slot % 2 } {
    set x [expr { $x + $fold_width }]
  }
  if { $lane < 4 } {
    set y $core_lly
    set orient [expr { $slot % 2 ? "MY" : "R0" }]
  } else {
    set y [expr { $core_ury - $fold_height }]
    set orient [expr { $slot % 2 ? "R180" : "MX" }]
  }
  place_at [lindex $fold $lane] $x $y $orient
}

# --------------------------------------------------------------
# Elastic-buffer macros
# --------------------------------------------------------------
# One column near the east edge with pins facing west: the odd pair is
# flush with the south edge and the even pair with the north edge, the
# low half of each pair below the high half.
set buffer [macros_of fakeram7_64x256]
if { [llength $buffer] != 4 } {
  utl::error FLW 911 "Expected 4 fakeram7_64x256 macros, found [llength $buffer]."
}
set even [by_pattern $buffer $::env(FLOW_EVEN_PATTERN)]
set odd  [by_pattern $buffer $::env(FLOW_ODD_PATTERN)]
if { [llength $even] != 2 || [llength $odd] != 2 } {
  utl::warn FLW 912 "Buffer pairs not found by name; taking them in name order."
  set even [lrange $buffer 0 1]
  set odd  [lrange $buffer 2 3]
}
# the high half of each pair goes above the low half
proc low_first { pair } {
  if { [string match *high* [[lindex $pair 0] getName]] } {
    return [lreverse $pair]
  }
  return $pair
}
set even [low_first $even]
set odd  [low_first $odd]

set buffer_width  33.25
set buffer_height 46.8
if { 4 * $buffer_height > $core_ury - $core_lly } {
  utl::error FLW 913 "The core is too low for the buffer column."
}
set buffer_x [on_sites [expr { $core_urx - $::env(FLOW_BUFFER_EAST_GAP) - $buffer_width }]]

# Stacked macros stand three M4 pitches apart. Abutting, a wire to the
# lowest pin of the upper one would run too close to the lower one's
# obstruction.
set stack_gap 0.144
place_at [lindex $odd 0]  $buffer_x $core_lly R0
place_at [lindex $odd 1]  $buffer_x [expr { $core_lly + $buffer_height + $stack_gap }] R0
place_at [lindex $even 0] $buffer_x [expr { $core_ury - 2 * $buffer_height - $stack_gap }] R0
place_at [lindex $even 1] $buffer_x [expr { $core_ury - $buffer_height }] R0

# --------------------------------------------------------------
# Halos
# --------------------------------------------------------------
# Placement blockages keep cells off the pin edges, so each pin keeps room
# for the hold buffers that the macros need.
set halo $::env(FLOW_MACRO_HALO)
foreach inst [concat $fold $buffer] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr { max([$box xMin] - round($halo * $dbu), [$core xMin]) }] \
    [expr { max([$box yMin] - round($halo * $dbu), [$core yMin]) }] \
    [expr { min([$box xMax] + round($halo * $dbu), [$core xMax]) }] \
    [expr { min([$box yMax] + round($halo * $dbu), [$core yMax]) }]
}
