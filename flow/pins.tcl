# ==============================================================
# pins.tcl  Pin placement by interface and edge
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set ::die_urx [expr { double([$die xMax]) / $dbu }]
set ::die_ury [expr { double([$die yMax]) / $dbu }]
set core_lly [expr { double([$core yMin]) / $dbu }]

# track offset and pitch, as the platform's tracks set them
set ::pin_tracks {
  M4 {0.012 0.048}
  M5 {0.012 0.048}
  M6 {0.016 0.064}
  M7 {0.016 0.064}
}

proc on_track { layer value } {
  lassign [dict get $::pin_tracks $layer] offset pitch
  return [expr { $offset + round(($value - $offset) / $pitch) * $pitch }]
}

proc bits { name width } {
  set names {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spreads pins evenly from start to end along one edge, alternating
# between the two layers of that edge.
proc place_edge { pins edge start end } {
  set count [llength $pins]
  set step  [expr { ($end - $start) / max($count, 1) }]
  set index 0
  foreach pin $pins {
    set along [expr { $start + ($index + 0.5) * $step }]
    switch $edge {
      west  { set layers {M4 M6}; set fixed 0.0 }
      east  { set layers {M4 M6}; set fixed $::die_urx }
      south { set layers {M5 M7}; set fixed 0.0 }
      north { set layers {M5 M7}; set fixed $::die_ury }
    }
    set layer [lindex $layers [expr { $index % 2 }]]
    set along [on_track $layer $along]
    if { $edge == "west" || $edge == "east" } {
      set location [list $fixed $along]
    } else {
      set location [list $along $fixed]
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# --------------------------------------------------------------
# Stream pins
# --------------------------------------------------------------
# West and east pins stay below the height that the narrow revision
# keeps, so both revisions share them.
set side_start [expr { $core_lly + 2.0 }]
set side_end   [expr { $core_lly + $::env(FLOW_KEPT_HEIGHT) - 2.0 }]

set west {in_tvalid in_tready in_tlast}
for { set byte 0 } { $byte < 64 } { incr byte } {
  for { set bit 0 } { $bit < 8 } { incr bit } {
    lappend west "in_tdata\[[expr { 8 * $byte + $bit }]\]"
  }
  lappend west "in_tkeep\[$byte\]"
}
place_edge $west west $side_start $side_end

set east [concat {out_tvalid out_tready out_tlast} [bits out_tuser 33]]
for { set byte 0 } { $byte < 64 } { incr byte } {
  for { set bit 0 } { $bit < 8 } { incr bit } {
    lappend east "out_tdata\[[expr { 8 * $byte + $bit }]\]"
  }
  lappend east "out_tkeep\[$byte\]"
}
place_edge $east east $side_start $side_end

# --------------------------------------------------------------
# Configuration and status pins
# --------------------------------------------------------------
set north [concat \
  cfg_awvalid cfg_awready [bits cfg_awaddr 12] \
  cfg_wvalid cfg_wready [bits cfg_wdata 32] [bits cfg_wstrb 4] \
  cfg_bvalid cfg_bready [bits cfg_bresp 2] \
  cfg_arvalid cfg_arready [bits cfg_araddr 12] \
  cfg_rvalid cfg_rready [bits cfg_rdata 32] [bits cfg_rresp 2] \
  sts_busy sts_irq]
set north_pitch $::env(FLOW_NORTH_PIN_PITCH)
set north_span  [expr { [llength $north] * $north_pitch }]
set centre      [expr { $::die_urx / 2.0 }]
place_edge $north north [expr { $centre - $north_span / 2.0 }] [expr { $centre + $north_span / 2.0 }]

# --------------------------------------------------------------
# Clock, reset and test pins
# --------------------------------------------------------------
# clk sits at the centre of the south edge, the others on either side.
set south_pitch $::env(FLOW_SOUTH_PIN_PITCH)
place_pin -pin_name clk -layer M7 -location [list [on_track M7 $centre] 0.0] -force_to_die_boundary

set south_west [concat [lreverse [bits scan_in 16]] scan_en test_mode rst_n clk_phase]
set south_east [concat cfg_rst_n [bits scan_out 16]]
set count [llength $south_west]
place_edge $south_west south \
  [expr { $centre - ($count + 1) * $south_pitch }] [expr { $centre - $south_pitch }]
set count [llength $south_east]
place_edge $south_east south \
  [expr { $centre + $south_pitch }] [expr { $centre + ($count + 1) * $south_pitch }]
