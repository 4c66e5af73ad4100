# Pins at the places that a release has them, from a file that
# scripts/released_pins.py writes from the release's abstract
proc set_pin_shape {name layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer_object [[ord::get_db_tech] findLayer $layer]
  set bpins [[$block findBTerm $name] getBPins]
  if {[llength $bpins] != 1} {
    error "released pins: $name has [llength $bpins] shapes"
  }
  set bpin [lindex $bpins 0]
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $bpin $layer_object [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

proc place_released_pins {csv_file} {
  set stream [open $csv_file]
  set count 0
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} continue
    lassign [split $line ,] name layer x0 y0 x1 y1
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "released pins: $name is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -placed_status
    # The placer lengthens a pin under the layer's least area by a grid
    # step; give it the released shape exactly
    set_pin_shape $name $layer $x0 $y0 $x1 $y1
    incr count
  }
  close $stream
  set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] {^(VDD|VSS)$}]]
  if {$count != $ports} {
    error "released pins: $count placed, the design has $ports signal ports"
  }
  puts "released pins: $count pins placed as released"
}
