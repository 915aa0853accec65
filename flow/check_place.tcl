# ==============================================================
# check_place.tcl  Constraint, macro and supply checks
# ==============================================================

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

set results {}
proc verdict { ok text } {
  lappend ::results "[expr { $ok ? {PASS} : {FAIL} }]: $text"
}

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------
# Warnings between the two markers come from the SDC alone; flow.mk fails
# the check on any of them (an object that matches nothing, among others).
puts "SDC BEGIN"
read_sdc $::env(FLOW_SDC)
puts "SDC END"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]
set endpoints [regexp -all -line {^\s+\S} $unconstrained]
verdict [expr { $endpoints == 0 }] "unconstrained endpoints: $endpoints"
if { $endpoints > 0 } {
  puts $unconstrained
}

sta::redirect_string_begin
check_setup -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set setup [sta::redirect_string_end]
verdict [expr { [string trim $setup] == "" }] "check_setup is clean"
if { [string trim $setup] != "" } {
  puts $setup
}

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
verdict [expr { [llength $macros] == 12 }] "macros: [llength $macros] of 12"

foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  verdict [expr { $orient in {R0 MX MY R180} }] "$name orientation $orient"
  verdict [expr { [$inst getPlacementStatus] == "FIRM" }] \
    "$name fixed ([$inst getPlacementStatus])"
  verdict [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
                  && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }] \
    "$name inside the core"
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    set overlap [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
                        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
    if { $overlap } {
      verdict 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# --------------------------------------------------------------
# Supplies
# --------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr open_pins
      if { $open_pins <= 10 } {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict [expr { $open_pins == 0 }] "unconnected supply pins: $open_pins"

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------
# Each chain is traced from scan_in[i] through SI and QN to scan_out[i],
# across buffers that placement may have added.
proc next_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend loads {*}[next_loads [$out getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reaches_port { net port } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == $port } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" && [reaches_port [$out getNet] $port] } {
          return 1
        }
      }
    }
  }
  return 0
}

set lengths {}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
for { set chain 0 } { $chain < $::env(FLOW_SCAN_CHAINS) } { incr chain } {
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last   ""
  while { $length <= $scan_flops } {
    set next ""
    foreach iterm [next_loads $net] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        set next [$iterm getInst]
      }
    }
    if { $next == "" } {
      break
    }
    incr length
    set last [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  set ends [expr { $last != "" && [reaches_port $net "scan_out\[$chain\]"] }]
  verdict $ends "chain $chain: $length flops, ends at scan_out\[$chain\]"
  if { $last != "" } {
    verdict [expr { ![string match $::env(FLOW_SYNC_PATTERN) $last] }] \
      "chain $chain does not end on a synchronizer ($last)"
  }
  lappend lengths $length
}
set lengths [lsort -integer $lengths]
set total 0
foreach length $lengths {
  incr total $length
}
verdict [expr { [lindex $lengths end] - [lindex $lengths 0] <= 1 }] \
  "chains balanced within one flop ([lindex $lengths 0] to [lindex $lengths end])"
verdict [expr { $total == $scan_flops }] "every scan flop on a chain ($total of $scan_flops)"

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------
set out [open $::env(FLOW_REPORT) w]
foreach line $results {
  puts $out $line
}
close $out
