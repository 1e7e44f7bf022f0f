# Damaged floorplan for the check's bad-input test

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

switch $::env(DAMAGE) {
  rotate_sram {
    # Mirror the first line buffer, so that its pins face east
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
        puts "damage: mirrored [$inst getName]"
        break
      }
    }
  }
  move_pin {
    # Move one feedthrough output off its input's x
    set pin [lindex [[$block findBTerm {ft_out_data[100]}] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set shift 960
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
    puts "damage: moved ft_out_data\[100\] by [expr {$shift / 1000.0}] um"
  }
  grow_die {
    # Another outline: the die and core one row taller and two sites wider
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set dx 108
    set dy 270
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $dx}] [expr {[$die yMax] + $dy}]]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $dx}] [expr {[$core yMax] + $dy}]]
    set die [$block getDieArea]
    puts "damage: die now [expr {[$die dx] / 1000.0}] x [expr {[$die dy] / 1000.0}] um"
  }
  default { error "unknown damage $::env(DAMAGE)" }
}

write_db $::env(DAMAGED_ODB)
