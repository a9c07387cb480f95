# spare cell groups
# every input of a group is tied low by the group's tie cell and every output is left open. the flip-flops stay free
# of don't-touch, since a don't-touch flip-flop stops the tree builder, and their tied clock keeps them off the trees.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set spare_tie_master [$db findMaster $tech(tie_cell)]
foreach {kind master_name count} $spare_group_cells {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spare cells: no master $master_name"
  }
}

# rectangles of the logic area, in database units
proc spare_logic_rectangles {block} {
  set core [$block getCoreArea]
  set boxes [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set ys [list [$core yMin] [$core yMax]]
  foreach box $boxes {
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set ys [lsort -integer -unique $ys]
  set slabs {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    if {$y0 < [$core yMin] || $y1 > [$core yMax]} continue
    set spans {}
    foreach box $boxes {
      lassign $box x1 by1 x2 by2
      if {$by1 < $y1 && $by2 > $y0} {
        lappend spans [list $x1 $x2]
      }
    }
    set x [$core xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend slabs [list $x $y0 $x1 $y1]
      }
      set x [expr {max($x, $x2)}]
    }
    if {[$core xMax] > $x} {
      lappend slabs [list $x $y0 [$core xMax] $y1]
    }
  }
  # slabs with the same sides one above the other make one rectangle
  set rectangles {}
  foreach slab [lsort -integer -index 1 $slabs] {
    lassign $slab x1 y1 x2 y2
    set joined 0
    for {set i 0} {$i < [llength $rectangles]} {incr i} {
      lassign [lindex $rectangles $i] rx1 ry1 rx2 ry2
      if {$rx1 == $x1 && $rx2 == $x2 && $ry2 == $y1} {
        lset rectangles $i [list $rx1 $ry1 $rx2 $y2]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend rectangles $slab
    }
  }
  return $rectangles
}

# whether a box lies in the core and clear of every blockage
proc spare_box_clear {block box} {
  lassign $box x1 y1 x2 y2
  set core [$block getCoreArea]
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    return 0
  }
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {$x1 < [$b xMax] && $x2 > [$b xMin] && $y1 < [$b yMax] && $y2 > [$b yMin]} {
      return 0
    }
  }
  return 1
}

# group points, in database units
set spare_points {}
set spare_least_side [expr {round(40 * $dbu)}]
# each rectangle takes the rows and columns of groups that keep every point within the grid reach of one with the
# fewest groups: half the row spacing and half the column spacing together stay within the reach
set reach [expr {$spare_grid_reach * $dbu}]
foreach rectangle [spare_logic_rectangles $block] {
  lassign $rectangle x1 y1 x2 y2
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  # slivers beside the macros' halos are left to the groups of the band or column beside them
  if {$width < $spare_least_side || $height < $spare_least_side} continue
  set best {}
  for {set rows 1} {$rows <= 8} {incr rows} {
    set across [expr {$reach - $height / (2.0 * $rows)}]
    if {$across <= 0} continue
    set count [expr {max(1, int(ceil($width / (2.0 * $across))))}]
    if {$best eq "" || $rows * $count < [lindex $best 0] * [lindex $best 1]} {
      set best [list $rows $count]
    }
  }
  lassign $best rows count
  for {set row 0} {$row < $rows} {incr row} {
    for {set i 0} {$i < $count} {incr i} {
      lappend spare_points [list [expr {$x1 + round(($i + 0.5) * $width / $count)}] \
        [expr {$y1 + round(($row + 0.5) * $height / $rows)}]]
    }
  }
}
set grid_groups [llength $spare_points]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend spare_points [list $x [$box yMin] -1] [list $x [$box yMax] 1]
}

# rows by height, for the orientation of each placed cell
set row_orient {}
set row_height 0
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_orient $row_y [$row getOrient]
  set row_height [[$row getSite] getHeight]
}
set row_ys [lsort -integer [dict keys $row_orient]]
proc spare_row_at {row_ys y} {
  set best [lindex $row_ys 0]
  foreach row_y $row_ys {
    if {abs($row_y - $y) < abs($best - $y)} {
      set best $row_y
    }
  }
  return $best
}

# a group takes two rows: the flip-flops in the lower one and the gates and the tie cell in the upper one, each row
# centred on the group's point. the tie cell keeps one site clear on either side, as the flow's padding asks.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set lower {}
set upper {}
foreach {kind master_name count} $spare_group_cells {
  set master [$db findMaster $master_name]
  for {set n 1} {$n <= $count} {incr n} {
    set name [expr {$count > 1 ? "${kind}_$n" : $kind}]
    if {[$master isSequential]} {
      lappend lower [list $name $master]
    } else {
      lappend upper [list $name $master]
    }
  }
}
lappend upper [list tie $spare_tie_master]
proc spare_row_width {cells site_width} {
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 1] getWidth]
  }
  expr {$width + 2 * $site_width}
}
set group_width [expr {max([spare_row_width $lower $site_width], [spare_row_width $upper $site_width])}]
set group_height [expr {2 * $row_height}]

set group 0
set created 0
set area 0.0
foreach point $spare_points {
  lassign $point px py side
  # a mouth group stands in the band beside its channel, and any group whose place falls on a blockage steps away
  # from it one row at a time
  set placed 0
  for {set try 0} {$try < 100 && !$placed} {incr try} {
    foreach direction [expr {$side eq "" ? {1 -1} : $side}] {
      set y [expr {$py + $direction * $try * $row_height + ($side eq "" ? -$group_height / 2 : ($side < 0 ? -$group_height : 0))}]
      set y [spare_row_at $row_ys $y]
      set x [expr {$px - $group_width / 2}]
      set x [expr {$x - $x % $site_width}]
      if {[spare_box_clear $block [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]]} {
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    error "spare cells: no clear place for a group near ([expr {$px / $dbu}], [expr {$py / $dbu}]) um"
  }
  set tie_net [odb::dbNet_create $block "spare_${group}_tie_low"]
  foreach cells [list $lower $upper] row_y [list $y [expr {$y + $row_height}]] {
    set cell_x [expr {$x + $site_width}]
    foreach cell $cells {
      lassign $cell kind master
      set inst [odb::dbInst_create $block $master "spare_${group}_$kind"]
      $inst setOrient [dict get $row_orient [spare_row_at $row_ys $row_y]]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      if {$kind eq "tie"} {
        [$inst findITerm $tech(tie_low)] connect $tie_net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      incr cell_x [$master getWidth]
      incr created
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  $tie_net setDoNotTouch 1
  incr group
}
global_connect
puts [format "spare cells: %d groups (%d on the grid, %d at channel mouths), %d cells, %.1f um2" $group $grid_groups \
  [expr {$group - $grid_groups}] $created $area]
