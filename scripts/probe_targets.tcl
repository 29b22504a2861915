# Flow targets on the final block

set read_stage_db final.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/scripts/setup.tcl
read_spef -corner slow $pnr_dir/final.spef
read_spef -corner fast $pnr_dir/final.spef

# List register paths under the hold target at FF
# Port paths are left out, because the SDC takes their delays from the clock
# arrival when it is read, before the parasitics.
set hold_target 5.0
set below 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -slack_max $hold_target] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    continue
  }
  incr below
  puts [format "hold_below_target %.2f %s -> %s" [get_property $path slack] [get_full_name $start] [get_full_name [get_property $path endpoint]]]
}
puts "register paths under $hold_target ps of hold at FF: $below"

# List clock pins over the slew target at SS
set slew_target 54.0
set nets [dict create]
set over 0
set clock_pins [get_pins -hierarchical */CLK]
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $slew_target} {
    incr over
    dict incr nets [get_full_name [get_net -of_objects $pin]]
  }
}
puts "clock pins over $slew_target ps of slew at SS: $over of [llength $clock_pins]"
dict for {name count} $nets {
  set net [get_nets $name]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set cell [get_cells -of_objects $driver]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  puts [format "clock_net_over %s pins_over %d loads %d driver %s output slew %.1f ps" \
    $name $count $loads [get_property $cell ref_name] [get_property $driver slew_max]]
}
