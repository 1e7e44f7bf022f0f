# fbc spare cells

set spare_prefix spare_

# Cells of every group
set spare_mix {
  SDFHx1_ASAP7_75t_L 5
  INVx1_ASAP7_75t_R 2
  INVx3_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1
  AND3x1_ASAP7_75t_R 1
  OR3x1_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OA21x2_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  OA211x2_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 2
  XOR2x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
}

# Cells that a deep group adds
# Two deep groups together hold one lane's share of release 1.2's change.
set spare_depth {
  SDFHx1_ASAP7_75t_L 2
  INVx1_ASAP7_75t_R 3
  BUFx2_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_R 3
  NAND2x1_ASAP7_75t_R 3
  AND3x1_ASAP7_75t_R 3
  AND4x1_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 2
  OR3x1_ASAP7_75t_R 3
  OR4x1_ASAP7_75t_R 2
  OR5x1_ASAP7_75t_R 2
  NOR3x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OA21x2_ASAP7_75t_R 3
  OAI21x1_ASAP7_75t_R 1
  OA211x2_ASAP7_75t_R 2
  OA31x2_ASAP7_75t_R 1
}

# One lane's share of release 1.2's change, by function and drive
# Release 1.2 added 267 cells over three lanes; each count is a third of its
# function and drive, rounded up.
set spare_share {
  SDFHx1 14 INVx1 10 NAND2x1 9 OA21x2 8 OR3x1 8 AND3x1 7 BUFx4 7 OA211x2 6 OAI21x1 4 BUFx2 4
  OR2x2 4 OR5x1 3 AOI21x1 3 OR4x1 3 AND4x1 2 AO21x1 1 NOR3x1 1 NOR2x1 1 OA31x2 1
}

# Inputs on one tie cell
set spare_tie_loads 16
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# Largest width of a group's row of cells (um)
set spare_row_width 4.32

proc is_spare {inst} {
  return [string match $::spare_prefix* [$inst getName]]
}

# Group of a spare, from its name
proc spare_group {inst} {
  if {![regexp "^$::spare_prefix\(g\[0-9\]+\)_" [$inst getName] -> group]} {
    error "spare: [$inst getName] names no group"
  }
  return $group
}

# Masters and counts of a group of the given kind
proc spare_cells {kind} {
  set cells [dict create]
  foreach {master count} $::spare_mix { dict incr cells $master $count }
  if {$kind eq "deep"} {
    foreach {master count} $::spare_depth { dict incr cells $master $count }
  }
  return $cells
}
