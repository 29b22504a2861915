# Buffer the routed nets that repair_design leaves over the slew limit
#
# In the repair passes the wires come from the route's SPEF, and
# repair_design warns that it has no estimated wires (EST-0027). By its
# result it sizes and buffers each net by its own estimate: in run m13 the
# first pass left 23 pins over 320 ps at SS on three nets whose routed wire
# was longer than that estimate (worst 391.9 ps), and the second pass found
# them and inserted nothing. Sizing each driver up to BUFx16f still left
# two of the nets over the limit, because their wire makes the slew.
#
# So each signal net with a load that the timer reports over its slew limit
# on the extracted wires (report_check_types, at the slow and the fast
# corner, under the mode's case analysis) gets one new buffer halfway
# between its driver and the centre of those loads, and the buffer drives
# them. The new cells and both halves of the net are then legalized and
# routed again with the pass's other changes. A clock net, or a net driven
# by a port, is left as it is and named in the stage report; the hold
# stage stops on any slew miss that remains. Every line of the timer's
# report must parse.
#
# Returns a list: nets buffered, nets left, then one entry for each buffer
# ({net buffer loads worst_slew_ps x_um y_um}).

proc slew_violators {} {
  set over [dict create]
  foreach corner {slow fast} {
    utl::teeStringBegin
    report_check_types -max_slew -violators -corner $corner -digits 2
    set text [utl::teeStringEnd]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*$} $line] || [regexp {^max slew$} $line]
          || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line match name limit slew slack]} {
        error "slew mend: unparsed report line <$line>"
      }
      if {![dict exists $over $name] || [dict get $over $name] < $slew} {
        dict set over $name $slew
      }
    }
  }
  return $over
}

proc mend_routed_slew {buffer_cell name_prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set over [dict create]
  dict for {pin_name slew} [slew_violators] {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] != "input"} {
      error "slew mend: $pin_name over the limit is not a load pin"
    }
    set net [get_nets -of_objects $pin]
    dict lappend over [get_full_name $net] [list $pin $slew]
  }
  set buffered 0
  set left {}
  set inserted {}
  set index 0
  dict for {net_name loads} $over {
    set db_net [$block findNet $net_name]
    if {$db_net == "NULL"} {
      error "slew mend: net $net_name is not in the database"
    }
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {[$db_net getSigType] == "CLOCK" || $driver eq ""} {
      lappend left $net_name
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} {
      error "slew mend: driver of $net_name has no pin shape"
    }
    set sx 0.0
    set sy 0.0
    set worst 0.0
    set pins {}
    foreach load $loads {
      lassign $load pin slew
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        error "slew mend: load [get_full_name $pin] has no pin shape"
      }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set worst [expr {max($worst, $slew)}]
      lappend pins $pin
    }
    set n [llength $pins]
    set x_um [expr {($dx + $sx / $n) / 2.0 / $dbu}]
    set y_um [expr {($dy + $sy / $n) / 2.0 / $dbu}]
    # insert_buffer appends a number of its own to the name it is given.
    set buffer_name "${name_prefix}${index}_"
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $pins \
      -location [list $x_um $y_um] -buffer_name $buffer_name -net_name "${name_prefix}net_${index}"
    incr index
    incr buffered
    lappend inserted [list $net_name $buffer_name $n [format %.1f $worst] [format %.2f $x_um] [format %.2f $y_um]]
  }
  return [list $buffered $left $inserted]
}
