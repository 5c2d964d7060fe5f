# ECO routing rule check

# Run the router's rule check on the ECO's layout in a session of its own:
# in one session a second check judged the first one's wiring again. Reads
# ECO_CHECK_ODB, the routed nets named in ECO_CHECK_NETS and the tile size
# ECO_CHECK_TILE (um), and writes the marks to ECO_CHECK_REPORT.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_check: $name is not set"
  }
  return $::env($name)
}

source [file join [file dirname [info script]] eco_shapes.tcl]

# Run the router's rule check in the database on each tile of the die that
# the named nets' wiring touches, tiles overlapping by a micron, and
# collect the marks in one report
proc check_tiles {names path} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {int($::env(ECO_CHECK_TILE) * $dbu)}]
  set die [$block getDieArea]
  set tiles {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] ne "segment"} {
        continue
      }
      lassign $shape - - x1 y1 x2 y2
      for {set i [expr {$x1 / $size}]} {$i <= $x2 / $size} {incr i} {
        for {set j [expr {$y1 / $size}]} {$j <= $y2 / $size} {incr j} {
          dict set tiles "$i $j" 1
        }
      }
    }
  }
  set output [open $path w]
  set index 0
  foreach tile [lsort -dictionary [dict keys $tiles]] {
    lassign $tile i j
    set box [list [expr {max([$die xMin], $i * $size - $dbu)}] [expr {max([$die yMin], $j * $size - $dbu)}] \
      [expr {min([$die xMax], ($i + 1) * $size + $dbu)}] [expr {min([$die yMax], ($j + 1) * $size + $dbu)}]]
    set tile_file $path.tile
    set marker eco_check_[incr index]
    drt::check_drc -box $box -output_file $tile_file -marker_name $marker
    set input [open $tile_file]
    puts -nonewline $output [read $input]
    close $input
    file delete $tile_file
    odb::dbMarkerCategory_destroy [$block findMarkerCategory $marker]
  }
  close $output
  puts "eco_check: rule check on [dict size $tiles] tiles of $::env(ECO_CHECK_TILE) um"
}

read_db [setting ECO_CHECK_ODB]
set block [ord::get_db_block]
set_thread_count [setting ECO_ROUTE_THREADS]
set input [open [setting ECO_CHECK_NETS]]
set names [split [string trim [read $input]] "\n"]
close $input
check_tiles $names [setting ECO_CHECK_REPORT]
