# Nets whose kept wire meets a pin on the edge of a router's worker
# The detailed router cuts the block into workers of 7 global-routing cells,
# at offsets of 0, -2 and -5 cells in its first three iterations, and on a
# block that already has wires it runs those iterations incrementally. A
# kept wire that ends on a pin exactly on a worker's edge puts that pin into
# the worker on the far side too, and if none of the pin's access points
# lies in that worker the router stops (DRT-1231). In run m2 both such stops
# were M2 wires of untouched nets ending on an M2 pin at x = 79.80 and
# 31.92 um, edges of the first iteration's workers (multiples of 3.99 um).
# Returns the nets, among those that keep a wire, with any wire point on
# such an edge and inside the box of one of the net's pins or ports.
proc nets_on_worker_edges {block} {
  set grid [$block getGCellGrid]
  set edges_x [dict create]
  set edges_y [dict create]
  foreach {axis coordinates} [list x [$grid getGridX] y [$grid getGridY]] {
    set index 0
    foreach coordinate $coordinates {
      if {[expr {$index % 7}] in {0 2 5}} {
        dict set edges_$axis $coordinate 1
      }
      incr index
    }
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] == "NULL"} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $decoder begin [$net getWire]
    set hit 0
    while {!$hit && [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$decoder getPoint] x y
      if {![dict exists $edges_x $x] && ![dict exists $edges_y $y]} {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}
