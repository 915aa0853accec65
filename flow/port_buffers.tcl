# ==============================================================
# port_buffers.tcl  A buffer between every port and the logic
# ==============================================================

# The placer's port buffering leaves out the scan outputs, which are tied
# low until the chains are stitched, and its timing-driven repair can take
# a port buffer away again (the narrow revision of layout 13 lost the one
# on cfg_rst_n). Each port named here keeps one cell of its own between
# the pin and the logic.
#
# FLOW_UNBUFFERED_PORTS lists the ports left as they are: the clock, and
# test_mode, which the functional and shift constraints hold by case
# analysis.

# A cell that passes the port's value on, and nothing else.
proc port_cell_is_buffer { inst } {
  set master [[$inst getMaster] getName]
  foreach pattern {BUF* INV* CKINV* HB*} {
    if { [string match $pattern $master] } {
      return 1
    }
  }
  return 0
}

proc port_cell_is_tie { inst } {
  return [string match TIE* [[$inst getMaster] getName]]
}

# Ports whose net meets a cell other than a buffer, as a list of
# {port cell pin}.
proc port_buffer_misses {} {
  set block [ord::get_db_block]
  set left  $::env(FLOW_UNBUFFERED_PORTS)
  set misses {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $left $name] >= 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$bterm getIoType] eq "INPUT" } {
        set good [port_cell_is_buffer $inst]
      } elseif { [$iterm isOutputSignal] } {
        set good [expr { [port_cell_is_buffer $inst] || [port_cell_is_tie $inst] }]
      } else {
        # an output port's net may also feed logic inside the block
        set good 1
      }
      if { !$good } {
        lappend misses [list $name [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $misses
}

# Puts a buffer of FLOW_PORT_BUFFER_CELL between each port in the list and
# the logic, beside the pin, and returns how many it put. The port keeps its
# net, whose name the netlist gives the port; every cell pin on that net
# moves to a new net on the buffer's far side: the loads of an input, and
# the driver of an output with any loads inside the block.
proc insert_port_buffers { ports } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(FLOW_PORT_BUFFER_CELL)]
  if { $master == "NULL" } {
    utl::error FLW 940 "Port buffer cell $::env(FLOW_PORT_BUFFER_CELL) not found."
  }
  set count 0
  foreach name [lsort -unique $ports] {
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    set inst  [odb::dbInst_create $block $master "port_buffer_$count"]
    set inner [odb::dbNet_create $block "port_buffer_net_$count"]
    set box   [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if { [$bterm getIoType] eq "INPUT" } {
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    } else {
      [$inst findITerm A] connect $inner
      [$inst findITerm Y] connect $net
    }
    incr count
  }
  return $count
}
