# ==============================================================
# scan_swap.tcl  Swap every flop for its scan twin
# ==============================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 920 "Port $name is missing."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

set scan_en [port_net scan_en]

# --------------------------------------------------------------
# Tie for the scan inputs
# --------------------------------------------------------------
# Every SI waits on one tie net until the chains are stitched after the
# first global placement.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin    [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_net    [odb::dbNet_create $block scan_tie_net]
set tie_inst   [odb::dbInst_create $block $tie_master scan_tie]
[$tie_inst findITerm $tie_pin] connect $tie_net

# --------------------------------------------------------------
# Flop swap
# --------------------------------------------------------------
# DFFHQN and SDFH differ in pins, so the scan flop is a new instance that
# takes the old one's name and nets.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 921 "No scan twin for $name."
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for { pin net } $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

# --------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------
# Inferred gates come with a tied test enable, which becomes scan_en.
# Gates whose test enable is a port (test_mode) keep it.
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if { $net != "NULL" && [llength [$net getBTerms]] > 0 } {
    continue
  }
  if { $net != "NULL" } {
    $test_pin disconnect
  }
  $test_pin connect $scan_en
  incr gates
}

# --------------------------------------------------------------
# Dangling ties
# --------------------------------------------------------------
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] || $inst == $tie_inst } {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm getSigType] == "SIGNAL" } {
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
        set used 1
      }
    }
  }
  if { !$used } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$iterm getSigType] == "SIGNAL" } {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

utl::info FLW 922 "Scan swap: $swapped flops, $gates clock gates on scan_en."
