# Hold to the flow target by threshold-voltage swaps, with no new route
# The repair passes repair hold only where a limit is missed once the block
# is routed, and a route leaves a few register paths between 0 and the flow
# target of 5 ps at FF (4.18 ps in run m4, held by gated-clock skew). This
# stage reads the repaired block on its own extraction, with scan_en free
# so that shift paths count, and slows the register paths under the target
# by swapping a cell of the path to the next slower flavour of the same
# drawing (SLVT to LVT, LVT to RVT): the launching flop first, then the
# cells between it and the capturing flop. ASAP7 draws each flavour alike
# (flow/scripts/vt_swap.tcl), so every pin and wire stays. A swap stands
# only if the new master is on the approved list and the cell's pins keep
# the setup target of 10 ps; otherwise it is taken back. Paths from
# or to a port are left alone, since the SDC counts their delays from the
# clock arrival when it is read.

set read_stage_db 7_eco2.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/vt_swap.tcl
read_spef -corner slow $pnr_dir/7_eco2.spef
read_spef -corner fast $pnr_dir/7_eco2.spef

set hold_target 5.0
set setup_target 10.0
set max_rounds 10

# The approved list lies beside the dont-use list
set approved_file [file join [file dirname $::env(PNR_DONT_USE)] approved.txt]
if {![file readable $approved_file]} {
  error "approved list $approved_file is missing"
}
set approved [dict create]
set stream [open $approved_file]
foreach line [split [read $stream] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line != ""} {
    dict set approved $line 1
  }
}
close $stream
if {[dict size $approved] == 0} {
  error "approved list $approved_file is empty"
}

proc slower_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $name -> stem]} {
    return ${stem}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    return ${stem}R
  }
  return ""
}

# Worst slack of setup over the cell's output pins, at either corner
proc cell_setup_slack {sta_inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $sta_inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack != "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Register paths under the target at FF
# Each is {slack start end cells}, cells being the database names of the
# launching flop and the cells after it, without the capturing flop. Every
# path is read before any other query, since a query can update the timing
# and invalidate the paths found.
proc register_hold_paths {target} {
  set paths {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} {
      continue
    }
    # The path's pins run from the endpoint back through the launching
    # flop into the clock tree.
    set cells {}
    foreach pin [[$path path] pins] {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst != ""} {
        set name [[sta::sta_to_db_inst $inst] getName]
        if {[lsearch -exact $cells $name] < 0} {
          lappend cells $name
        }
      }
      if {$pin == $start} {
        break
      }
    }
    lappend paths [list [get_property $path slack] [get_full_name $start] [get_full_name $end] [lrange [lreverse $cells] 0 end-1]]
  }
  return $paths
}

# Setup with scan_en at 0, as the functional mode holds it; hold with
# scan_en free, so that the shift paths count.
proc worst_slacks {} {
  set slacks {}
  set_case_analysis 0 [get_ports scan_en]
  foreach corner {slow fast} {
    lappend slacks [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    lappend slacks [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
  }
  return $slacks
}

set before [worst_slacks]
set before_paths [register_hold_paths $hold_target]
puts "worst slacks (setup SS, FF, hold SS, FF) before: $before ps; register paths under $hold_target ps at FF: [llength $before_paths]"

set db [ord::get_db]
set swapped {}
set tried [dict create]
for {set round 0} {$round < $max_rounds} {incr round} {
  set paths [register_hold_paths $hold_target]
  if {[llength $paths] == 0} {
    break
  }
  set round_swaps 0
  foreach path $paths {
    lassign $path slack start end cells
    foreach inst_name $cells {
      if {[dict exists $tried $inst_name]} {
        continue
      }
      dict set tried $inst_name 1
      set inst [$block findInst $inst_name]
      if {$inst == "NULL"} {
        continue
      }
      set old_master [$inst getMaster]
      set new_name [slower_master [$old_master getName]]
      if {$new_name == "" || ![dict exists $approved $new_name]} {
        continue
      }
      set new_master [$db findMaster $new_name]
      if {$new_master == "NULL" || [master_drawing $old_master] != [master_drawing $new_master]} {
        continue
      }
      $inst swapMaster $new_master
      set_case_analysis 0 [get_ports scan_en]
      set setup_after [cell_setup_slack [get_cells [$inst getName]]]
      unset_case_analysis [get_ports scan_en]
      if {$setup_after < $setup_target} {
        $inst swapMaster $old_master
        puts [format "kept %s %s: setup %.1f ps after a swap" $inst_name [$old_master getName] $setup_after]
        continue
      }
      lappend swapped [list $inst_name [$old_master getName] $new_name]
      incr round_swaps
      puts [format "swapped %s %s -> %s (path %.2f ps to %s; setup %.1f ps at its outputs)" $inst_name [$old_master getName] $new_name $slack $end $setup_after]
      break
    }
  }
  if {$round_swaps == 0} {
    break
  }
}

set after [worst_slacks]
set after_paths [register_hold_paths $hold_target]
set slew_misses [sta::max_slew_violation_count]
puts "worst slacks (setup SS, FF, hold SS, FF) after: $after ps; register paths under $hold_target ps at FF: [llength $after_paths]; [llength $swapped] cells swapped"
foreach path $after_paths {
  puts [format "still under the target: %.2f ps %s -> %s" [lindex $path 0] [lindex $path 1] [lindex $path 2]]
}

# A swap that worsens a limit or a worst slack below its target fails the stage.
if {[lindex $after 0] < 0 || [lindex $after 1] < 0 || [lindex $after 2] < 0 || [lindex $after 3] < 0 || $slew_misses > 0} {
  error "a limit is missed after the swaps: $after ps, $slew_misses slew misses"
}
if {[lindex $after 0] < min([lindex $before 0], $setup_target)} {
  error "setup at SS fell from [lindex $before 0] to [lindex $after 0] ps"
}
set_case_analysis 0 [get_ports scan_en]

write_db $pnr_dir/7_hold.odb
set stream [open $pnr_dir/reports/7_hold.txt w]
puts $stream "register_hold_paths_under_target_before [llength $before_paths]"
puts $stream "register_hold_paths_under_target_after [llength $after_paths]"
report_slack $stream
puts $stream "hold_swapped_cells [llength $swapped]"
foreach swap $swapped {
  puts $stream "hold_swapped [join $swap { }]"
}
close $stream
puts [exec cat $pnr_dir/reports/7_hold.txt]

set seconds [expr {[clock seconds] - $stage_start}]
puts "stage 7_hold written in $seconds s"
set stream [open $pnr_dir/reports/7_hold.time w]
puts $stream $seconds
close $stream
