# Clock clusters

# Split points {item x y load} in half along the wider side until each part
# holds at most max_count items, spans at most max_span um and loads its
# driver with at most max_load fF, pins and wire. The wire is estimated as
# a star from the centroid at 0.1 fF/um, about the M5 RC's 0.17 fF/um on
# the Steiner tree that the star overstates.
proc split_points {points max_count max_span max_load} {
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set count [llength $points]
  set center_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set load 0.0
  foreach point $points {
    lassign $point item x y pin
    set load [expr {$load + $pin + 0.1 * (abs($x - $center_x) + abs($y - $center_y))}]
  }
  if {$count <= 1 || ($count <= $max_count && max($width, $height) <= $max_span && $load <= $max_load)} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $points]
  set half [expr {$count / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span $max_load] \
    [split_points [lrange $sorted $half end] $max_count $max_span $max_load]]
}

# Return the centroid {x y} of a group of points
proc group_centroid {group} {
  set count [llength $group]
  list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / $count}]
}

# Drive a group of pins from a new buffer placed at x, y um, and return it
proc drive_group {group master inst_name net_name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set buffer [odb::dbInst_create $block $master $inst_name]
  set net [odb::dbNet_create $block $net_name]
  [$buffer findITerm Y] connect $net
  foreach point $group {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
