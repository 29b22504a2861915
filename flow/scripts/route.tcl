# Global and detailed routing

set read_stage_db 6_cts.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/clock_leaves.tcl
set_routing_layers -signal M2-$::env(PNR_MAX_LAYER) -clock M4-$::env(PNR_MAX_LAYER)

# Reserve routing capacity
set_global_routing_layer_adjustment M2-$::env(PNR_MAX_LAYER) 0.25

# Route globally
# The router is allowed to end with congestion, so that its report can be
# read. The stage stops below if any overflow is left.
proc route_globally {args} {
  global pnr_dir
  utl::teeStringBegin
  global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $pnr_dir/reports/7_congestion.rpt {*}$args
  set log [utl::teeStringEnd]
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow == ""} {
    error "no overflow figure in the global router's report"
  }
  return $overflow
}

# Buffer the input ports
# The legalizer is set up first by a pass that moves nothing on the clocked
# block: without it, inserting a buffer stopped with a division by zero in
# the legalizer (Opendp::pointOffMacro). The second pass legalizes the new
# buffers at their ports.
detailed_placement
source flow/scripts/port_buffers.tcl
set port_buffers [buffer_input_ports port_buffer_]
puts "$port_buffers input ports buffered"
detailed_placement

pin_access
set overflow [route_globally]
puts "global route overflow $overflow"
set stream [open $pnr_dir/reports/7_route.txt w]
puts $stream "overflow_first $overflow"
close $stream
if {$overflow > 0} {
  write_db $pnr_dir/7_route.failed.odb
  error "global route left an overflow of $overflow"
}

# Repair on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Clone the slow clock leaves
# The global route gives the leaf nets the signal layers, so their slew is
# read and repaired on its parasitics before the signal repairs, to the
# bound of the tree stage. The constraints are read again, because the port
# budgets count from the mean register arrival.
lassign [repair_slow_leaves 50.0 route_clone_] clones left over
read_sdc $::env(PNR_SDC_FUNC)

# Report the clock pins and clock wire by layer
set stream [open $pnr_dir/reports/7_route.txt a]
puts $stream "leaf_clones $clones"
puts $stream "leaf_nets_left $left"
puts $stream "leaf_pins_over_50 $over"
report_clocks $stream
report_clock_routes $stream
close $stream
puts [exec cat $pnr_dir/reports/7_route.txt]

# Estimate the global route again
# The clones, made in odb, leave nets marked as changed that an estimate on
# the global route does not clear, and the repair then stopped with EST-0104
# (runs m8 and m9). An estimate on the placement clears them first.
estimate_parasitics -placement
estimate_parasitics -global_routing

# Repair slew to 20% under the limit
# The detailed route detours round macros and crowded cells, and the nets
# that sign-off found over the limit after run e4 lay up to 16% over it.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_buffer_removal -setup_margin 10 -repair_tns 100 -verbose

# Repair hold at SS and FF
# scan_en is freed, as at the clock tree, so that the shift paths keep their
# hold repair. The margin is that of the repair after routing.
set hold_margin 8
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]

# Legalize and route the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/reports/7_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair setup again on the legalized block
# In run m2 setup fell from met to -72.5 ps between the setup repair and
# this point: hold buffers loaded the placement buffers of the expansion
# rows (place4935, a BUFx2 at 233 ps slew into u_lane3.steer_word), and
# legalization moved cells round them. The drivers are sized here, and hold
# is repaired once more on the result, before a second legalization.
repair_timing -setup -skip_buffer_removal -setup_margin 10 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -skip_buffer_removal -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/reports/7_congestion_setup.rpt
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $placement_log]} {
  error "check_placement failed"
}
estimate_parasitics -global_routing

# Report the global route
set report $pnr_dir/reports/7_global_route_timing.txt
report_checks -path_delay max -group_path_count 10 -scenes slow -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 10 -scenes slow >> $report
report_checks -path_delay min -group_path_count 10 -scenes fast >> $report
set stream [open $pnr_dir/reports/7_route.txt a]
puts $stream "port_buffers $port_buffers"
report_clocks $stream
report_slack $stream
report_cells $stream
close $stream

# Check the antennas
# The kit's technology LEF states no antenna rules, so nothing is expected.
# A violation would stop the stage, since the kit has no diode cell.
set antenna_nets [check_antennas -report_file $pnr_dir/reports/7_antennas.txt]
puts "antenna violations: $antenna_nets nets"
if {$antenna_nets > 0} {
  repair_antennas
  set antenna_nets [check_antennas -report_file $pnr_dir/reports/7_antennas.txt]
  if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules after repair"
  }
}

# Route in detail
set_thread_count $::env(PNR_ROUTE_THREADS)
utl::teeStringBegin
detailed_route -output_drc $pnr_dir/reports/7_route_drc.rpt -verbose 1 -droute_end_iter $::env(PNR_ROUTE_END_ITER)
set router_log [utl::teeStringEnd]
set_thread_count $::env(PNR_THREADS)

# Count the router's markers
set markers ""
foreach line [split $router_log "\n"] {
  regexp {Number of violations = (\d+)} $line -> markers
}
if {$markers == ""} {
  error "no violation count in the detailed router's log"
}
set antenna_nets [check_antennas -report_file $pnr_dir/reports/7_antennas_routed.txt]
set stream [open $pnr_dir/reports/7_route.txt a]
puts $stream "router_markers $markers"
puts $stream "antenna_nets $antenna_nets"
close $stream
puts "detailed route: $markers markers, $antenna_nets antenna nets"

save_stage 7_route
