# ==============================================================
# scan_enable_report.tcl  scan_en arrival at every test-enable pin
# ==============================================================

# Reads the routed block with the sign-off's SS parasitics, so that the
# figures are the sign-off's extraction and not the flow's.
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_spef $::env(FLOW_SPEF)

# The port delays count from the mean clock arrival at the registers once
# the tree is built, as in the sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(FLOW_REPORT) w]

# --------------------------------------------------------------
# Test-enable pins
# --------------------------------------------------------------
set flops {}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    lappend flops [sta::db_to_sta_pin [$inst findITerm SE]]
  } elseif { [string match ICG* $master] } {
    lappend gates [sta::db_to_sta_pin [$inst findITerm SE]]
  }
}

# Latest arrival of either edge at the pins, less the arrival at the port.
proc latest_arrival { pins } {
  set worst -1.0
  set where ""
  foreach pin $pins {
    foreach property {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $property]
      if { $arrival ne "" && $arrival > $worst } {
        set worst $arrival
        set where [get_full_name $pin]
      }
    }
  }
  return [list $worst $where]
}

set port [get_ports scan_en]
set at_port [get_property $port arrival_max_rise]
puts $out [format "scan_en at the port        %8.1f ps" $at_port]
foreach {label pins} [list "scan flip-flops" $flops "clock gates" $gates] {
  lassign [latest_arrival $pins] arrival where
  puts $out [format "%-16s %6d pins, latest %8.1f ps after the port at %s" \
    $label [llength $pins] [expr {$arrival - $at_port}] $where]
}

# --------------------------------------------------------------
# Checks from scan_en
# --------------------------------------------------------------
set result PASS
foreach {label delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
               -group_path_count 1000000 -endpoint_path_count 1]
  set worst 1e9
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      incr failing
    }
  }
  if { [llength $paths] == 0 } {
    puts $out "FAIL: no $label check from scan_en"
    set result FAIL
    continue
  }
  puts $out [format "%-5s %6d endpoints, worst slack %8.1f ps, %d failing" \
    $label [llength $paths] $worst $failing]
  if { $failing > 0 } {
    set result FAIL
  }
}
if { [llength $flops] + [llength $gates] == 0 } {
  set result FAIL
}

puts $out ""
with_output_to_variable text { report_checks -from [get_ports scan_en] -path_delay max -digits 1 }
puts $out $text
puts $out "SCAN ENABLE $result"
close $out
