# ==============================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ==============================================================

set block  [ord::get_db_block]
set chains $::env(FLOW_SCAN_CHAINS)

# --------------------------------------------------------------
# Scan flops by place
# --------------------------------------------------------------
# Flops behind one clock gate share a branch of the tree, so a chain that
# keeps them together needs hold buffers only where it changes branch. A
# flop's group is its gate's row and name, or its own row when no gate
# drives it.
proc clock_group { inst y } {
  set net [[$inst findITerm CLK] getNet]
  if { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      lassign [[$driver getInst] getLocation] gate_x gate_y
      return [list $gate_y [$net getName]]
    }
  }
  return [list $y ""]
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst {*}[clock_group $inst $y]]
  }
}
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 930 "Only $count scan flops for $chains chains."
}

# Chain k takes the k-th strip of flops from west to east, balanced to one
# flop. It runs north through the west half of its strip and back south
# through the east half, so both of its ends lie near the south pins.
set flops [lsort -integer -index 0 $flops]
set order {}
set first 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set size  [expr { $count / $chains + ($chain < $count % $chains ? 1 : 0) }]
  set strip [lrange $flops $first [expr { $first + $size - 1 }]]
  incr first $size
  set half  [expr { $size / 2 }]
  set north [lrange $strip 0 [expr { $half - 1 }]]
  set north [lsort -integer -increasing -index 3 [lsort -index 4 [lsort -integer -increasing -index 1 $north]]]
  set south [lrange $strip $half end]
  set south [lsort -integer -decreasing -index 3 [lsort -index 4 [lsort -integer -decreasing -index 1 $south]]]
  lappend order [lmap entry [concat $north $south] { lindex $entry 2 }]
}

# --------------------------------------------------------------
# Chain ends
# --------------------------------------------------------------
# No chain may end on a synchronizer: its last flop is swapped with the
# latest flop of the chain that lies outside every synchronizer.
set sync_pattern $::env(FLOW_SYNC_PATTERN)
for { set chain 0 } { $chain < $chains } { incr chain } {
  set members [lindex $order $chain]
  set last    [expr { [llength $members] - 1 }]
  if { ![string match $sync_pattern [[lindex $members $last] getName]] } {
    continue
  }
  for { set index [expr { $last - 1 }] } { $index >= 0 } { incr index -1 } {
    if { ![string match $sync_pattern [[lindex $members $index] getName]] } {
      set moved   [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $moved
      lset order $chain $members
      break
    }
  }
}

# --------------------------------------------------------------
# Ports
# --------------------------------------------------------------
# A port buffer may stand between a scan port and its net: the chain
# then starts behind the input buffer and drives the output buffer.
proc scan_in_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net   [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] } {
          return [$out getNet]
        }
      }
    }
  }
  return $net
}

proc remove_if_tie { iterm } {
  set inst [$iterm getInst]
  if { [string match TIE* [[$inst getMaster] getName]] } {
    $iterm disconnect
    odb::dbInst_destroy $inst
    return 1
  }
  return 0
}

# Connects the output port to the chain's last net, dropping the tie that
# held it low.
proc drive_scan_out { name net } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old   [$bterm getNet]
  if { $old != "NULL" } {
    foreach iterm [$old getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [remove_if_tie $iterm] } {
        continue
      }
      if { [string match BUF* [[$inst getMaster] getName]] } {
        set input [$inst findITerm A]
        set feed  [$input getNet]
        foreach driver [$feed getITerms] {
          if { [$driver isOutputSignal] } {
            remove_if_tie $driver
          }
        }
        $input disconnect
        $input connect $net
        if { [llength [$feed getITerms]] == 0 && [llength [$feed getBTerms]] == 0 } {
          odb::dbNet_destroy $feed
        }
        return
      }
    }
    $bterm disconnect
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# --------------------------------------------------------------
# Stitch
# --------------------------------------------------------------
set sizes {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set previous [scan_in_net "scan_in\[$chain\]"]
  foreach inst [lindex $order $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_scan_out "scan_out\[$chain\]" $previous
  lappend sizes [llength [lindex $order $chain]]
}

# --------------------------------------------------------------
# Temporary tie
# --------------------------------------------------------------
set tie_net [$block findNet scan_tie_net]
if { $tie_net != "NULL" } {
  if { [llength [$tie_net getITerms]] > 1 } {
    utl::error FLW 931 "scan_tie_net still has scan inputs after stitching."
  }
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $tie_net
}

utl::info FLW 932 "Scan: $count flops in $chains chains of [lsort -integer -unique $sizes] flops."

# --------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------
# The scan outputs are driven only now, and the placer may have taken a
# port buffer away; each port that meets logic gets its buffer back.
source [file join [file dirname [info script]] port_buffers.tcl]
set ports [lmap miss [port_buffer_misses] { lindex $miss 0 }]
set added [insert_port_buffers $ports]
# The new buffers take their supplies by the design's own connection rules.
global_connect
utl::info FLW 941 "Port buffers: $added added ([lsort -unique $ports])."
if { [llength [port_buffer_misses]] > 0 } {
  utl::error FLW 942 "Ports still meet logic without a buffer: [port_buffer_misses]"
}

# The repairs after the tree and after global routing may take out any
# buffer that does not pay for itself, a port's too (cfg_rst_n lost its
# buffer that way in one build). Each port's buffer is kept untouched from
# here on.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] ne "SIGNAL" \
         || [lsearch -exact $::env(FLOW_UNBUFFERED_PORTS) [$bterm getName]] >= 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [port_cell_is_buffer $inst] } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 944 "Port buffers kept untouched: $kept."
