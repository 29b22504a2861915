# Damaged copies of a placed database

read_db $::env(PNR_CHECK_DB)
set block [ord::get_db_block]
set fault_dir $::env(PNR_FAULT_DIR)

proc pin_location {name} {
  global block
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
  }
  error "port $name has no pin"
}

# Swap two south pins
set first [pin_location {lane1_data[7]}]
set second [pin_location {lane1_data[8]}]
place_pin -pin_name {lane1_data[7]} -layer M5 -location $second -pin_size {0.024 0.192}
place_pin -pin_name {lane1_data[8]} -layer M5 -location $first -pin_size {0.024 0.192}
write_db $fault_dir/south_pins_swapped.odb
puts "wrote $fault_dir/south_pins_swapped.odb: lane1_data\[7\] and \[8\] swapped"
place_pin -pin_name {lane1_data[7]} -layer M5 -location $first -pin_size {0.024 0.192}
place_pin -pin_name {lane1_data[8]} -layer M5 -location $second -pin_size {0.024 0.192}

# Rotate a macro by 180 degrees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeregfile_128x64" && [string match *u_lane2* [$inst getName]]} {
    set macro $inst
  }
}
set orient [$macro getOrient]
$macro setPlacementStatus PLACED
$macro setOrient R180
write_db $fault_dir/macro_r180.odb
puts "wrote $fault_dir/macro_r180.odb: [$macro getName] in R180"
$macro setOrient $orient

# Stack the directory macros without a gap
set upper [$block findInst u_expand.u_dir_ram0.u_macro]
set lower [$block findInst u_expand.u_dir_ram1.u_macro]
set lower_location [$lower getLocation]
$lower setPlacementStatus PLACED
$lower setLocation [lindex $lower_location 0] [expr {[lindex [$upper getLocation] 1] - [[$lower getMaster] getHeight]}]
write_db $fault_dir/macro_stack_abutting.odb
puts "wrote $fault_dir/macro_stack_abutting.odb: [$lower getName] abuts [$upper getName]"
$lower setLocation {*}$lower_location

# Cut a scan chain
set scan_input [[[$block findBTerm {scan_in[3]}] getNet] getITerms]
foreach iterm $scan_input {
  if {[[$iterm getMTerm] getName] == "SI"} {
    $iterm disconnect
    puts "wrote $fault_dir/chain_cut.odb: [[$iterm getInst] getName] SI left open"
    break
  }
}
write_db $fault_dir/chain_cut.odb
