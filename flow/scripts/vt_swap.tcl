# Setup repair by threshold-voltage swaps alone
# ASAP7 draws each cell alike in its LVT, RVT and SLVT flavours (the names
# end in _L, _R and _SL), so a swap keeps every pin and every wire of a
# routed block and needs no new route. Each round reads the worst setup
# path at SS and swaps its LVT and RVT cells to SLVT, where the SLVT cell is
# on the approved list and its drawing is the same. Only paths below the
# target are read, one a path group, so that no other group's cells (the
# hold buffers of a scan input, say) are swapped. It stops when the worst
# slack reaches the target, or when a round finds nothing to swap. Returns
# the swapped instances' names.

# Pins, their shapes and the obstructions of a master, for comparison
# The threshold-voltage implant layers (LVTN, RVTP, SLVTN and so on), which
# the flavours alone differ in and no router reads, are left out.
proc master_drawing {master} {
  set drawing [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend drawing [list [$mterm getName] [lsort $shapes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set name [expr {$layer == "NULL" ? "" : [$layer getName]}]
    if {[regexp {VT[NP]$} $name]} {
      continue
    }
    lappend obstructions [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend drawing [lsort $obstructions]
  return $drawing
}

proc vt_swap_setup {target max_rounds} {
  global dont_use_patterns
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  for {set round 0} {$round < $max_rounds} {incr round} {
    if {[sta::time_sta_ui [sta::worst_slack_scene slow max]] >= $target} {
      break
    }
    utl::teeStringBegin
    report_checks -path_delay max -scenes slow -format full -slack_max [expr {$target / 1.0}]
    set report [utl::teeStringEnd]
    set round_swaps 0
    foreach line [split $report "\n"] {
      if {![regexp {\s(\S+)/\S+ \((\S+_ASAP7_75t_(L|R))\)\s*$} $line -> inst_name master_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst == "NULL"} {
        set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $inst_name]]
      }
      if {$inst == "NULL" || [[$inst getMaster] getName] != $master_name || [[$inst getMaster] isSequential]} {
        continue
      }
      set new_name [regsub {_(L|R)$} $master_name _SL]
      set new_master [$db findMaster $new_name]
      if {$new_master == "NULL"} {
        continue
      }
      set barred 0
      foreach pattern $dont_use_patterns {
        if {[string match $pattern $new_name]} {
          set barred 1
          break
        }
      }
      if {$barred || [master_drawing [$inst getMaster]] != [master_drawing $new_master]} {
        continue
      }
      # The master is swapped in the database, which keeps the wires of
      # the cell's nets; replace_cell takes them off (run m3).
      $inst swapMaster $new_master
      lappend swapped [$inst getName]
      incr round_swaps
    }
    if {$round_swaps == 0} {
      break
    }
  }
  return $swapped
}
