# Floorplan

source flow/scripts/setup.tcl
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] == "asap7sc7p5t"} {
      set site $candidate
    }
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Find macros by master and unit
proc find_macro {master unit} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master && [regexp "(^|\\W)${unit}\\W" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master in $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

set fifo_rams {}
set count_rams {}
set seq_rams {}
foreach k {0 1 2 3} {
  lappend fifo_rams [find_macro fakeregfile_128x64 u_ingress\\W+u_fifo_ram$k]
  lappend count_rams [find_macro fakeregfile_128x64 u_refcount\\W+u_count_ram$k]
  lappend seq_rams [find_macro fakeregfile_128x64 u_lane$k\\W+u_seq_ram]
}
set dir_rams [list [find_macro fakeram7_256x32 u_expand\\W+u_dir_ram0] [find_macro fakeram7_256x32 u_expand\\W+u_dir_ram1]]
set list_rams [list [find_macro fakeram_256x128 u_expand\\W+u_list_ram0] [find_macro fakeram_256x128 u_expand\\W+u_list_ram1]]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 16} {
  error "netlist has $macro_count macros, the plan has 16"
}

# Find the reset synchronizer flops
# The first stage takes a reset pin and the second stage the first, each
# through buffers or inverters at most.
proc data_source {iterm} {
  for {set step 0} {$step < 20} {incr step} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver == "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

set first_stages {}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm D] != "NULL" && [$inst findITerm CLK] != "NULL"} {
    lappend flops $inst
    if {[lsearch {core_rst_n axi_rst_n} [data_source [$inst findITerm D]]] >= 0} {
      lappend first_stages $inst
    }
  }
}
set sync_flops $first_stages
foreach inst $flops {
  if {[lsearch $first_stages [data_source [$inst findITerm D]]] >= 0} {
    lappend sync_flops $inst
  }
}
puts "reset synchronizer flops: [llength $sync_flops]"
foreach inst $sync_flops {
  puts "  [$inst getName]"
}
if {[llength $first_stages] != 2 || [llength $sync_flops] != 4} {
  error "expected two stages on each reset, found [llength $first_stages] first and [llength $sync_flops] in all"
}

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_} [$master getName] -> drive] && [lsearch $sync_flops $inst] < 0} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
set area_scale [expr {1.0 / $dbu / $dbu}]
puts [format "cell area %.1f um2, scan swap adds %.1f um2, macros %.1f um2" \
  [expr {$cell_area * $area_scale}] [expr {$scan_area * $area_scale}] [expr {$macro_area * $area_scale}]]

# Size the core
# The core top must sit on the M4 track grid (48 nm), so that macros flush with
# it have their pins on track, and on the row grid above the core origin.
set utilization [expr {$::env(PNR_UTILIZATION) / 100.0}]
set margin [um 1.08]
set list_height [[[lindex $list_rams 0] getMaster] getHeight]
set needed_height [expr {$list_height + [um $::env(PNR_SOUTH_BAND)] + [um 2.0]}]
set rows [expr {int(ceil(double($needed_height) / $row_height))}]
while {($margin + $rows * $row_height) % [um 0.048] != 0} {
  incr rows
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {($cell_area + $scan_area + $macro_area) / $utilization / $core_height}]
set core_width [expr {int(ceil($core_width / $site_width)) * $site_width}]

# Hold the die to the outline
# The outline was fixed with the netlist of the RTL freeze. A larger netlist
# keeps the outline and starts at a higher utilization.
set die_height [expr {$core_height + 2 * $margin}]
set width_limit [expr {$::env(PNR_DIE_AREA_MAX) * $dbu * $dbu / $die_height - 2 * $margin}]
set width_limit [expr {int(floor($width_limit / $site_width)) * $site_width}]
if {$core_width > $width_limit} {
  puts [format "core width %.3f um held to %.3f um by the die area of %s um2" \
    [expr {double($core_width) / $dbu}] [expr {double($width_limit) / $dbu}] $::env(PNR_DIE_AREA_MAX)]
  set core_width $width_limit
}
puts [format "starting utilization %.2f%%" \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / $core_width / $core_height}]]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.2f" \
  [expr {double($die_ux) / $dbu}] [expr {double($die_uy) / $dbu}] \
  [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] \
  [expr {double($die_ux) / $die_uy}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {double($die_ux) / $dbu}] [expr {double($die_uy) / $dbu}]] \
  -core_area [list [expr {double($core_lx) / $dbu}] [expr {double($core_ly) / $dbu}] \
                   [expr {double($core_ux) / $dbu}] [expr {double($core_uy) / $dbu}]]
source $platform/openRoad/make_tracks.tcl

# Plan the macro columns
# West to east: each column is a stack of macros, its pin side, its drop from
# the north edge, and the gap to the next column (channel for logic, or
# closed). The sequence macros drop one macro height, which leaves the band
# above them to the AXI and CSR logic under the north pins.
set regfile_height [[[lindex $fifo_rams 0] getMaster] getHeight]
set columns [list \
  [list [list [lindex $fifo_rams 0] [lindex $fifo_rams 1]] east 0 channel] \
  [list [list [lindex $fifo_rams 2] [lindex $fifo_rams 3]] west 0 closed] \
  [list [list [lindex $list_rams 0]] east 0 channel] \
  [list $dir_rams east 0 channel] \
  [list [list [lindex $list_rams 1]] west 0 closed] \
  [list [list [lindex $seq_rams 0]] east $regfile_height channel] \
  [list [list [lindex $seq_rams 1]] west $regfile_height closed] \
  [list [list [lindex $seq_rams 2]] east $regfile_height channel] \
  [list [list [lindex $seq_rams 3]] west $regfile_height closed] \
  [list [list [lindex $count_rams 0] [lindex $count_rams 1]] east 0 channel] \
  [list [list [lindex $count_rams 2] [lindex $count_rams 3]] west 0 none] \
]
set columns_width 0
set channels 0
foreach column $columns {
  set columns_width [expr {$columns_width + [[[lindex $column 0 0] getMaster] getWidth]}]
  if {[lindex $column 3] == "channel"} {
    incr channels
  }
}
set channel_width [expr {($core_width - $columns_width) / $channels / $site_width * $site_width}]
puts [format "%d macro channels of %.3f um" $channels [expr {double($channel_width) / $dbu}]]
if {$channel_width < [um $::env(PNR_CHANNEL_MIN)]} {
  error "channels under $::env(PNR_CHANNEL_MIN) um: the core is too narrow for the macro columns"
}

# Place the macros
# Pins are on the west edge in R0, so a column whose pins face east is MY.
# Macros in a stack stand one M4 pitch apart. Each macro's lowest pin lies
# 48 nm above its bottom edge, and the directory macro's M4 obstruction fills
# its whole width, so abutting directory macros left that pin 48 nm from wide
# metal, where the spacing table asks for 72 nm (router marker of runs r1 and
# e4). The gap keeps the pins on the M4 tracks and is under one site wide, so
# the channel stays closed.
set stack_gap [um 0.048]
# Columns start on the site grid, and the last one ends less than a site from
# the east core edge, so no row is left beside it.
set x $core_lx
set column_spans {}
foreach column $columns {
  lassign $column stack side drop gap
  set width [[[lindex $stack 0] getMaster] getWidth]
  if {$gap == "none"} {
    set x [expr {$core_ux - $width}]
    set x [expr {$core_lx + ($x - $core_lx) / $site_width * $site_width}]
  } else {
    set x [expr {$core_lx + ($x - $core_lx + $site_width - 1) / $site_width * $site_width}]
  }
  set orient [expr {$side == "east" ? "MY" : "R0"}]
  set top [expr {$core_uy - $drop + $stack_gap}]
  foreach inst $stack {
    set top [expr {$top - $stack_gap - [[$inst getMaster] getHeight]}]
    $inst setOrient $orient
    $inst setLocation $x $top
    $inst setPlacementStatus FIRM
    puts [format "  %-36s %s at %.3f %.3f" [$inst getName] $orient [expr {double($x) / $dbu}] [expr {double($top) / $dbu}]]
  }
  lappend column_spans [list $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
  if {$gap == "channel"} {
    set x [expr {$x + $channel_width}]
  }
}

# Insert taps with the platform settings
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) $::env(PNR_MACRO_HALO)
set ::env(MACRO_ROWS_HALO_Y) $::env(PNR_MACRO_HALO)
source $platform/openRoad/tapcell.tcl

# Block placement around the macros
# The keep-out matches the rows cut by the tap step, so the placer spreads no
# cell into it. A strip beside each pin edge is held free as well, for the
# buffers that hold repair puts at the macro inputs. The strips are released
# once the cells are legal. The placer ignores soft blockages, so both are hard.
set halo [um $::env(PNR_MACRO_HALO)]
set hold_room [um $::env(PNR_HOLD_ROOM)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set keep_lx [expr {max($core_lx, [$box xMin] - $halo)}]
  set keep_ly [expr {max($core_ly, [$box yMin] - $halo)}]
  set keep_ux [expr {min($core_ux, [$box xMax] + $halo)}]
  set keep_uy [expr {min($core_uy, [$box yMax] + $halo)}]
  odb::dbBlockage_create $block $keep_lx $keep_ly $keep_ux $keep_uy
  if {[$inst getOrient] == "R0"} {
    set strip_ux $keep_lx
    set strip_lx [expr {$strip_ux - $hold_room}]
  } else {
    set strip_lx $keep_ux
    set strip_ux [expr {$strip_lx + $hold_room}]
  }
  odb::dbBlockage_create $block $strip_lx $keep_ly $strip_ux $keep_uy
}

# Index the ports by name and bit
set port_bits [dict create]
foreach bterm [$block getBTerms] {
  set name [string map {\\ ""} [$bterm getName]]
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set base $name
    set index 0
  }
  dict lappend port_bits $base [list $index $bterm]
}

proc group_ports {names} {
  global port_bits
  set ports {}
  foreach name $names {
    if {![dict exists $port_bits $name]} {
      error "no port $name"
    }
    foreach bit [lsort -integer -index 0 [dict get $port_bits $name]] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# Place a group of pins on one edge within a span
# Pins sit on M5 tracks, at least two tracks apart, centred in the span.
proc place_group {ports lx ux edge} {
  global dbu die_uy
  set track [expr {round(0.048 * $dbu)}]
  set offset [expr {round(0.012 * $dbu)}]
  set count [llength $ports]
  set pitch [expr {max(2, ($ux - $lx) / $count / $track) * $track}]
  set start [expr {($lx + $ux - ($count - 1) * $pitch) / 2}]
  set start [expr {($start - $offset) / $track * $track + $offset}]
  set y [expr {$edge == "south" ? 0 : double($die_uy) / $dbu}]
  foreach bterm $ports {
    place_pin -pin_name [$bterm getName] -layer M5 -location [list [expr {double($start) / $dbu}] $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
  return [expr {double($pitch) / $dbu}]
}

# Place the south pins under their units
suppress_message PPL 70
set event_ports [group_ports {ev_valid ev_data ev_ready}]
set lane_ports {}
foreach k {0 1 2 3} {
  lappend lane_ports [group_ports [list lane${k}_valid lane${k}_data lane${k}_credit]]
}
set release_ports [group_ports {rel0_valid rel0_id rel1_valid rel1_id rel_ready free0_valid free0_id free1_valid free1_id}]
set ingress_span [list [lindex $column_spans 0 0] [lindex $column_spans 1 1]]
set lane_span [list [lindex $column_spans 5 0] [lindex $column_spans 8 1]]
set refcount_span [list [lindex $column_spans 9 0] [lindex $column_spans 10 1]]
puts "event input pitch [place_group $event_ports {*}$ingress_span south] um"
set lane_width [expr {([lindex $lane_span 1] - [lindex $lane_span 0]) / 4}]
foreach k {0 1 2 3} {
  set lx [expr {[lindex $lane_span 0] + $k * $lane_width}]
  puts "lane $k pitch [place_group [lindex $lane_ports $k] $lx [expr {$lx + $lane_width}] south] um"
}
puts "release and free pitch [place_group $release_ports {*}$refcount_span south] um"

# Place the north pins over the AXI and CSR band
set north_ports [group_ports {scan_en scan_in scan_out core_clk axi_clk core_rst_n axi_rst_n
  s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_awprot s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
  s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr s_axi_arprot
  s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp}]
set axi_span [list [lindex $column_spans 4 1] [lindex $column_spans 9 0]]
puts "north pitch [place_group $north_ports {*}$axi_span north] um"

# Check that every port has a place
set placed [expr {[llength $event_ports] + [llength [join $lane_ports]] + [llength $release_ports] + [llength $north_ports]}]
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed pins of [llength [$block getBTerms]] ports"
}
puts "pins: [expr {$placed - [llength $north_ports]}] south, [llength $north_ports] north"

source flow/scripts/scan_swap.tcl

# Report the floorplan
set stream [open $pnr_dir/reports/1_floorplan.txt w]
puts $stream [format "die_um %.3f %.3f" [expr {double($die_ux) / $dbu}] [expr {double($die_uy) / $dbu}]]
puts $stream [format "core_um %.3f %.3f" [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}]]
puts $stream [format "cell_area_um2 %.1f" [expr {$cell_area * $area_scale}]]
puts $stream [format "scan_area_um2 %.1f" [expr {$scan_area * $area_scale}]]
puts $stream [format "macro_area_um2 %.1f" [expr {$macro_area * $area_scale}]]
puts $stream [format "channel_um %.3f" [expr {double($channel_width) / $dbu}]]
close $stream

save_stage 1_floorplan
