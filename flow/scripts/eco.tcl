# Repair on the routed database

set read_stage_db 7_route.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl
set_routing_layers -signal M2-$::env(PNR_MAX_LAYER) -clock M4-$::env(PNR_MAX_LAYER)
set dbu [$block getDbUnitsPerMicron]

# Read the extracted wires
# The SPEF comes from a session of its own, because extraction here would
# drop the router's patches from the database.
read_spef -corner slow $pnr_dir/7_route.spef
read_spef -corner fast $pnr_dir/7_route.spef
set_propagated_clock [all_clocks]
set stream [open $pnr_dir/reports/7_eco.txt w]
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
# Repair after the clock tree removes buffers that it finds useless, port
# buffers among them. Each input must see one buffer only, placed at its pin.
proc port_location {bterm} {
  global dbu
  lassign [$bterm getFirstPinLocation] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set port_buffers 0
set skipped {core_clk axi_clk}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$bterm getIoType] != "INPUT" || [lsearch $skipped [$bterm getName]] >= 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1} {
    set iterm [lindex $iterms 0]
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] == "A"} {
      continue
    }
  }
  set loads {}
  foreach iterm $iterms {
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location [port_location $bterm] \
    -buffer_name port_buffer_$port_buffers -net_name port_buffer_net
  puts "port buffer on [$bterm getName]"
  incr port_buffers
}
global_connect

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
set order [open $pnr_dir/reports/7_eco_scan_chains.csv w]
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
# Nets that the repair changes are estimated from placement. Buffer removal
# stays off, so that the port buffers stay in. Slew is repaired to 20% under
# the limit, because the whole block is routed again below: after run e4,
# sign-off found 43 pins at SS up to 16% over the limit that the repair had
# left under it on the wires of the earlier route.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_buffer_removal -setup_margin 10 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -skip_buffer_removal -hold_margin 12 -verbose
set_case_analysis 0 [get_ports scan_en]

# Legalize the changed cells alone
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [lrange [dict get $routed $name] 0 1] != [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# Keep a site free on each side of the changed cells, because a new cell
# that abuts a routed one can take the last access point of its pins
# (DRT-1231).
set padded {}
dict for {name flag} $changed {
  lappend padded [get_cells $name]
}
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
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
puts "[dict size $changed] cells added, resized or moved"

# Collect the nets to route again
# Those of the router's last markers, and every net on a cell that was added,
# resized or moved.
set reroute [dict create]
set stream [open $pnr_dir/reports/7_route_drc.rpt]
foreach line [split [read $stream] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "marker names net $name, which the database does not hold"
    }
    dict set reroute $name $net
  }
}
close $stream
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $changed $name]} {
    lassign [dict get $routed $name] master location orient
    if {$location == [$inst getLocation] && $orient == [$inst getOrient]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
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
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $reroute] nets to route again"
global_route -end_incremental -congestion_report_file $pnr_dir/reports/7_eco_congestion.rpt

# Route in detail, every net from its guide
# On the routed database the router stopped on pins of untouched cells
# next to the repair (DRT-1231, runs e2 and e3), and each retry started it
# from its first pass. With every signal wire taken off and the guides of
# the global route kept, the router starts as on a fresh block, so no pin
# keeps a wire that ends on an access point that is no longer offered.
# The changed nets have new guides from the incremental global route above.
set full_reroute 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr full_reroute
  }
}
puts "$full_reroute further nets lose their wires and are routed from their guides"
set_thread_count $::env(PNR_ROUTE_THREADS)
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $pnr_dir/reports/7_eco_drc.rpt -verbose 1} message]
set router_log [utl::teeStringEnd]
set_thread_count $::env(PNR_THREADS)
if {$failed} {
  error "detailed routing failed: $message"
}
set markers ""
foreach line [split $router_log "\n"] {
  regexp {Number of violations = (\d+)} $line -> markers
}
if {$markers == ""} {
  error "no violation count in the detailed router's log"
}
set antenna_nets [check_antennas -report_file $pnr_dir/reports/7_eco_antennas.txt]

# Report the stage
set stream [open $pnr_dir/reports/7_eco.txt a]
puts $stream "port_buffers $port_buffers"
puts $stream "changed_cells [dict size $changed]"
puts $stream "rerouted_nets [dict size $reroute]"
puts $stream "routed_from_guides [expr {[dict size $reroute] + $full_reroute}]"
puts $stream "router_markers $markers"
puts $stream "antenna_nets $antenna_nets"
close $stream
puts [exec cat $pnr_dir/reports/7_eco.txt]

save_stage 7_eco
