# Buffer the input ports that meet logic directly
# Repair after the clock tree removes buffers that it finds useless, port
# buffers among them. Each input must see one buffer only, placed at its pin,
# so that hold repair can delay a port's path behind it: repair does not
# insert delay on a net that a port drives (run m2, scan_in[0] to
# u_expand.mc_data[9]). The clock ports are left alone. Returns the number
# of buffers inserted; their names begin with the given prefix.
proc buffer_input_ports {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$bterm getIoType] != "INPUT" || [$bterm getName] in {core_clk axi_clk}} {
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
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $prefix$count -net_name ${prefix}net
    puts "port buffer on [$bterm getName]"
    incr count
  }
  global_connect
  return $count
}
