# Fill and final views

set read_stage_db 7_hold.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl

# Fill the rows
# The placer fills each gap with the flavour of its neighbours, so that the
# threshold implants stay continuous (DPL-0050 without the LVT fillers).
# Decap cells are left out, because their M1 shapes could break spacing to
# wires that are already routed.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {ERROR|violation} $placement_log]} {
  error "check_placement failed"
}

# Connect the supplies of every cell
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

# Write the final views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $pnr_dir/final.v
write_sdc -no_timestamp $pnr_dir/final.sdc

# Extract the wires with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/final.spef
read_spef -corner slow $pnr_dir/final.spef
read_spef -corner fast $pnr_dir/final.spef

# Report timing in the functional mode
set report $pnr_dir/reports/8_final_timing.txt
report_checks -path_delay max -group_path_count 10 -scenes slow -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 10 -scenes slow >> $report
report_checks -path_delay min -group_path_count 10 -scenes fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report

# Report hold on the scan paths
# With scan_en free the scan inputs are timed too. Hold does not depend on
# the period, so this stands for the shift mode.
unset_case_analysis [get_ports scan_en]
set scan_hold [dict create]
foreach corner {slow fast} {
  dict set scan_hold $corner [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
}
report_checks -path_delay min -group_path_count 10 -scenes fast >> $report
set_case_analysis 0 [get_ports scan_en]

# Count the router's markers
set markers ""
set stream [open $pnr_dir/reports/7_eco2.txt]
foreach line [split [read $stream] "\n"] {
  regexp {^router_markers (\d+)} $line -> markers
}
close $stream
if {$markers == ""} {
  error "no marker count in $pnr_dir/reports/7_eco2.txt"
}

# Write the summary
set stream [open $pnr_dir/reports/8_final.txt w]
report_clocks $stream
report_slack $stream
dict for {corner slack} $scan_hold {
  puts $stream [format "hold_wns_scan_free_%s_ps %.1f" $corner $slack]
}
report_cells $stream
puts $stream "router_markers $markers"
close $stream
puts [exec cat $pnr_dir/reports/8_final.txt]
report_design_area

set seconds [expr {[clock seconds] - $stage_start}]
puts "stage final written in $seconds s"
set stream [open $pnr_dir/reports/8_final.time w]
puts $stream $seconds
close $stream
