# Repair on the routed database

set eco_input $::env(PNR_ECO_INPUT)
set eco_output $::env(PNR_ECO_OUTPUT)
set read_stage_db $eco_input.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl
set_routing_layers -signal M2-$::env(PNR_MAX_LAYER) -clock M4-$::env(PNR_MAX_LAYER)
set dbu [$block getDbUnitsPerMicron]

# Read the extracted wires
# The SPEF comes from a session of its own, because extraction here would
# drop the router's patches from the database.
read_spef -corner slow $pnr_dir/$eco_input.spef
read_spef -corner fast $pnr_dir/$eco_input.spef
set_propagated_clock [all_clocks]
set stream [open $pnr_dir/reports/$eco_output.txt w]
puts $stream "before:"
report_slack $stream
close $stream

# Record every instance as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Buffer the input ports that meet logic directly
source flow/scripts/port_buffers.tcl
set port_buffers [buffer_input_ports port_buffer_${eco_output}_]

# Find the scan input that a net reaches through buffers
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "SI"} {
      return $inst
    }
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] != "NULL"} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found != ""} {
        return $found
      }
    }
  }
  return ""
}

# Bring the end of each chain to the mean clock arrival
# scan_out is a port path, so the last flop of a chain must lie within 5% of
# the period of the mean arrival once routed, and a leaf that the tree stage
# saw near the mean can come out later. A last flop more than 3% off hands
# the end of the chain to the flop of its chain nearest the mean within
# 20 um, which leaves its place in the chain to its successor. Hold is
# repaired below.
sta::worst_slack_cmd max
set rewired [dict create]
set chain_files [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain == 7 ? "axi_clk" : "core_clk"}]
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set flop [next_scan_input $net]] != ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set latency [dict create]
  foreach flop $flops {
    dict set latency [$flop getName] [dict get [pin_latencies [get_pins "[$flop getName]/CLK"]] [list $clock slow]]
  }
  set mean_latency [mean [dict values $latency]]
  set last [lindex $flops end]
  set offset [expr {[dict get $latency [$last getName]] - $mean_latency}]
  if {abs($offset) > 0.03 * 1176} {
    lassign [$last getLocation] last_x last_y
    set best ""
    foreach flop [lrange $flops 1 end-1] {
      lassign [$flop getLocation] x y
      if {abs($x - $last_x) + abs($y - $last_y) > 20 * $dbu} {
        continue
      }
      set distance [expr {abs([dict get $latency [$flop getName]] - $mean_latency)}]
      if {$best == "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$best == ""} {
      error "chain $chain: no flop near [$last getName] to end the chain"
    }
    set successor [lindex $flops [expr {[lsearch $flops $best] + 1}]]
    set in_net [[$best findITerm SI] getNet]
    set out_net [[$best findITerm QN] getNet]
    set successor_net [[$successor findITerm SI] getNet]

    # Take the hold buffers between the flop and its successor out
    set net $successor_net
    set empty_nets {}
    while {[$net getName] != [$out_net getName]} {
      lappend empty_nets $net
      set driver [[$net getFirstOutput] getInst]
      set net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
    }

    # Close the gap and move the end
    foreach {pin net} [list [$successor findITerm SI] $in_net [$best findITerm SI] [[$last findITerm QN] getNet]] {
      $pin disconnect
      $pin connect $net
      dict set rewired [$net getName] $net
    }
    set out_buffer [$block findInst "scan_out_buffer_$chain"]
    set old_net [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $out_net
    $out_buffer setLocation {*}[$best getLocation]
    dict set rewired [$old_net getName] $old_net
    dict set rewired [$out_net getName] $out_net
    foreach net $empty_nets {
      if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        error "net [$net getName] still has pins after the chain end moved"
      }
      odb::dbNet_destroy $net
    }
    set flops [concat [lsearch -all -inline -not -exact $flops $best] [list $best]]
    puts [format "chain %d: %s ends the chain in place of %s, %.1f ps from the mean against %.1f" \
      $chain [$best getName] [$last getName] [expr {[dict get $latency [$best getName]] - $mean_latency}] $offset]
  }
  dict set chain_files $chain $flops
}
set order [open $pnr_dir/reports/${eco_output}_scan_chains.csv w]
puts $order "chain,position,instance"
dict for {chain flops} $chain_files {
  set position 0
  foreach flop $flops {
    puts $order "$chain,$position,[$flop getName]"
    incr position
  }
}
close $order

# Repair slew, setup and hold on the extracted wires
# Nets that the repair changes are estimated from placement, and only those
# are routed again below, so the first pass's margins cover the estimate of
# their new wires alone: 10% on slew, 12 ps on setup and 8 ps on hold, above
# the flow targets of 10 ps and 5 ps. The second pass reads the first
# pass's route. A new route takes about as long as the first pass's (its
# first iteration alone took 30 minutes in run a1), so the second pass
# repairs only when a sign-off limit is missed there: setup or hold below
# 0 at SS or FF, hold read with scan_en free so that shift paths count, or
# a pin over the slew limit. It then repairs to the flow targets. A flow
# target missed without a limit being missed is reported, not repaired.
# Buffer removal stays off, so that the port buffers stay in.
set worst {}
foreach corner {slow fast} {
  lappend worst [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
}
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
  lappend worst [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
}
set_case_analysis 0 [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
if {$eco_input == "7_route"} {
  set margins {slew 10 setup 12 hold 8}
  set repair 1
} else {
  set margins {slew 10 setup 10 hold 5}
  set repair [expr {[tcl::mathfunc::min {*}$worst] < 0 || $slew_misses > 0}]
}
puts "worst slacks (setup SS, FF, hold SS, FF) $worst ps, $slew_misses slew misses: repair $repair"

# Mend setup alone by threshold-voltage swaps
# When the second pass finds only setup missed, it first swaps cells of the
# failing paths to SLVT (flow/scripts/vt_swap.tcl), which needs no route,
# up to the flow target. If setup and hold then meet the limits at SS and
# FF, with scan_en free for hold, the pass is done; otherwise the repair
# below runs as well. The swapped cells keep their place and wires.
source flow/scripts/vt_swap.tcl
set vt_swapped {}
if {$repair && $eco_input != "7_route" && $slew_misses == 0
    && [lindex $worst 2] >= 0 && [lindex $worst 3] >= 0} {
  # The incremental global route takes the wires off every net of a cell
  # whose master changes while it is open (run m3), so it is closed around
  # the swap and opened again after it.
  global_route -end_incremental
  set vt_swapped [vt_swap_setup [dict get $margins setup] 10]
  global_route -start_incremental
  set after {}
  foreach corner {slow fast} {
    lappend after [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    lappend after [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
  }
  set_case_analysis 0 [get_ports scan_en]
  if {[tcl::mathfunc::min {*}$after] >= 0 && [sta::max_slew_violation_count] == 0} {
    set repair 0
  }
  puts "[llength $vt_swapped] cells swapped to SLVT, worst slacks then $after ps: repair $repair"
  foreach name $vt_swapped {
    dict set routed $name [list [[[$block findInst $name] getMaster] getName] {*}[lrange [dict get $routed $name] 1 2]]
  }
}
source flow/scripts/slew_mend.tcl
set slew_mend {0 {} {}}
if {$repair} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin [dict get $margins slew]
  set_case_analysis 0 [get_ports scan_en]
  set slew_mend [mend_routed_slew BUFx12f_ASAP7_75t_R slew_buffer_${eco_output}_]
  puts "slew mend: [lindex $slew_mend 0] nets buffered, [llength [lindex $slew_mend 1]] left"
  repair_timing -setup -skip_buffer_removal -setup_margin [dict get $margins setup] -repair_tns 100 -verbose
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -skip_buffer_removal -hold_margin [dict get $margins hold] -verbose
  set_case_analysis 0 [get_ports scan_en]
}
set stream [open $pnr_dir/reports/$eco_output.txt a]
puts $stream "repaired, on the estimate:"
report_slack $stream
close $stream

# Legalize the changed cells alone
# Every other cell is locked, so that it keeps its place and its wires.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [lrange [dict get $routed $name] 0 1] != [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Keep a site free on each side of the changed cells
# A new cell that abuts a routed one can take the last access point of its
# pins (DRT-1231).
set padded {}
dict for {name flag} $changed {
  lappend padded [get_cells $name]
}
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $placement_log]} {
  error "check_placement failed"
}

# Count the cells that legalization moved beyond the repair
set moved_others 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name] || ![dict exists $routed $name]} {
    continue
  }
  lassign [dict get $routed $name] master location orient
  if {$location != [$inst getLocation] || $orient != [$inst getOrient]} {
    incr moved_others
  }
}
puts "[dict size $changed] cells added, resized or moved, $moved_others others moved"
if {$moved_others > 0} {
  error "legalization moved $moved_others cells that the repair did not change"
}

# Collect the nets to route again
# Those of the last markers of the route read here, every net on a cell that
# was added, resized or moved, and the nets of the rewired scan chains.
#
# A marker between a supply wire and a net with a non-default rule (the
# tree's double spacing) that the route could not clear is kept by the
# rule: run m12 kept one between a gated clock's root net and a VDD via
# stack, 33 nm apart on M3 where the rule asks 36 and the layer 18, for 20
# iterations of the route stage and 20 of the first repair pass. Such a net
# loses its rule before it is routed again, and the stage report names it.
set reroute [dict create]
set released_rules {}
set stream [open $pnr_dir/reports/${eco_input}_drc.rpt]
foreach line [split [read $stream] "\n"] {
  set marker_nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "marker names net $name, which the database does not hold"
    }
    lappend marker_nets $net
  }
  set supply 0
  foreach net $marker_nets {
    if {[$net isSpecial]} {
      set supply 1
    }
  }
  foreach net $marker_nets {
    if {[$net isSpecial]} {
      continue
    }
    dict set reroute [$net getName] $net
    set rule [$net getNonDefaultRule]
    if {$supply && $rule != "NULL"} {
      lappend released_rules "[$net getName] [$rule getName]"
      $net setNonDefaultRule NULL
    }
  }
}
close $stream
foreach entry $released_rules {
  puts "non-default rule taken off: $entry"
}
dict for {name flag} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
dict for {name net} $rewired {
  if {[$block findNet $name] != "NULL"} {
    dict set reroute $name $net
  }
}
set clock_nets 0
dict for {name net} $reroute {
  if {[$net getSigType] == "CLOCK"} {
    incr clock_nets
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $reroute] nets to route again, $clock_nets of them clock nets"
global_route -end_incremental -congestion_report_file $pnr_dir/reports/${eco_output}_congestion.rpt

# Route again the nets whose kept wire meets a pin on a worker's edge
# See flow/scripts/boundary_pins.tcl. Clock nets among them lose their
# wires too, since the router would stop on them as well, and are counted.
# With nothing else to route, nothing is taken off.
source flow/scripts/boundary_pins.tcl
set edge_nets 0
set edge_clock_nets 0
set edge_candidates {}
if {[dict size $reroute] > 0} {
  set edge_candidates [nets_on_worker_edges $block]
}
foreach net $edge_candidates {
  if {[dict exists $reroute [$net getName]]} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  dict set reroute [$net getName] $net
  incr edge_nets
  if {[$net getSigType] == "CLOCK"} {
    incr edge_clock_nets
  }
}
puts "$edge_nets kept nets meet a pin on a worker's edge and are routed again, $edge_clock_nets of them clock nets"

# Trace a pin that the router finds without access point
# Returns the nearest cell of the repair and its distance in um, and whether
# the pin's own cell was changed, so that the record can name the cause.
proc access_trace {inst} {
  global changed routed block dbu
  set box [$inst getBBox]
  set best ""
  set best_distance ""
  dict for {name flag} $changed {
    set other [[$block findInst $name] getBBox]
    set dx [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
    set dy [expr {max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
    set distance [expr {double($dx + $dy) / $dbu}]
    if {$best_distance == "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set kind "none"
  if {$best != ""} {
    set kind [expr {[dict exists $routed $best] ? "resized or moved" : "added"}]
  }
  return [format "nearest change %s (%s) at %.2f um, own cell %s" $best $kind $best_distance \
    [expr {[dict exists $changed [$inst getName]] ? "changed" : "untouched"}]]
}

# Route the changed nets in detail
# The other wires stay, the clock nets' among them, so that the timing read
# above holds outside the repair. A pin that the router still finds without
# access point has the wires of every net on its cell taken off, and the
# route runs again. At the third such pin every signal wire is taken off
# and the clock nets keep theirs.
set markers ""
set access_retries {}
set signal_reroute 0
if {[dict size $reroute] > 0} {
  set_thread_count $::env(PNR_ROUTE_THREADS)
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $pnr_dir/reports/${eco_output}_drc.rpt -verbose 1 -droute_end_iter $::env(PNR_ROUTE_END_ITER)} message]
    set router_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {Pin (\S+) does not have access point} "$message\n$router_log" -> pin_name]} {
      set_thread_count $::env(PNR_THREADS)
      error "detailed routing failed: $message"
    }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set plain [string map {"\\" ""} $inst_name]
    set inst "NULL"
    foreach name [list $inst_name $plain [string map {"\[" "\\\[" "\]" "\\\]"} $plain]] {
      if {$inst == "NULL"} {
        set inst [$block findInst $name]
      }
    }
    if {$inst == "NULL"} {
      error "the router names pin $pin_name, whose cell the database does not hold"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    set trace [access_trace $inst]
    puts "attempt $attempt: $pin_name ([[$inst getMaster] getName]) without access point, $trace"
    lappend access_retries "$pin_name [[$inst getMaster] getName] net [$net getName], $trace"
    foreach other_iterm [$inst getITerms] {
      set other [$other_iterm getNet]
      if {$other == "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$other getWire] != "NULL"} {
        odb::dbWire_destroy [$other getWire]
      }
      dict set reroute [$other getName] $other
    }
    if {$attempt >= 3 && $signal_reroute == 0} {
      foreach other [$block getNets] {
        if {[$other isSpecial] || [$other getSigType] == "CLOCK" || [$other getWire] == "NULL"} {
          continue
        }
        odb::dbWire_destroy [$other getWire]
        incr signal_reroute
      }
      puts "$signal_reroute signal nets lose their wires, the clock nets keep theirs"
    }
  }
  set_thread_count $::env(PNR_THREADS)
  if {$failed} {
    error "detailed routing failed after [llength $access_retries] pins without access point"
  }
  foreach line [split $router_log "\n"] {
    regexp {Number of violations = (\d+)} $line -> markers
  }
  if {$markers == ""} {
    error "no violation count in the detailed router's log"
  }
} else {
  set stream [open $pnr_dir/reports/$eco_input.txt]
  foreach line [split [read $stream] "\n"] {
    regexp {^router_markers (\d+)} $line -> markers
  }
  close $stream
  if {$markers == ""} {
    error "no marker count in $pnr_dir/reports/$eco_input.txt"
  }
  file copy -force $pnr_dir/reports/${eco_input}_drc.rpt $pnr_dir/reports/${eco_output}_drc.rpt
  puts "nothing to route again"
}
set antenna_nets [check_antennas -report_file $pnr_dir/reports/${eco_output}_antennas.txt]

# Report the stage
set stream [open $pnr_dir/reports/$eco_output.txt a]
puts $stream "margins $margins"
puts $stream "repaired $repair"
puts $stream "vt_swapped_cells [llength $vt_swapped]"
foreach name $vt_swapped {
  puts $stream "vt_swapped $name [[[$block findInst $name] getMaster] getName]"
}
puts $stream "port_buffers $port_buffers"
puts $stream "slew_mend_buffers [lindex $slew_mend 0]"
foreach entry [lindex $slew_mend 2] {
  puts $stream "slew_mend_buffer [join $entry { }]"
}
puts $stream "slew_mend_nets_left [llength [lindex $slew_mend 1]]"
foreach name [lindex $slew_mend 1] {
  puts $stream "slew_mend_net_left $name"
}
puts $stream "changed_cells [dict size $changed]"
puts $stream "moved_other_cells $moved_others"
puts $stream "rerouted_nets [dict size $reroute]"
puts $stream "rerouted_clock_nets $clock_nets"
puts $stream "access_retries [llength $access_retries]"
puts $stream "released_rules [llength $released_rules]"
foreach entry $released_rules {
  puts $stream "released_rule $entry"
}
puts $stream "edge_nets $edge_nets"
puts $stream "edge_clock_nets $edge_clock_nets"
puts $stream "signal_nets_routed_again $signal_reroute"
foreach entry $access_retries {
  puts $stream "access_retry $entry"
}
puts $stream "router_markers $markers"
puts $stream "antenna_nets $antenna_nets"
close $stream
puts [exec cat $pnr_dir/reports/$eco_output.txt]

save_stage $eco_output
