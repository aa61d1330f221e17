# Supply stacks beside router markers

# Drop the supply stacks within margin um of the markers in a detailed router's report, whole,
# with the metal patches on their way up. Dropped via by via, they left 18 patches on M5 and M6
# without a connection (PSM-0038 in sign-off, run R18). Only the last few markers get this: at
# the start of the lane's second round it dropped 613 vias beside 382 markers and cut 1,006
# cell pins off the grid (run R27). A stack that is the last one of its rail stays, and so does
# one whose loss leaves an end of its rail more than reach um from the nearest stack of its net
# on that rail. Without that rule the hi channel's mouth lost the two stacks nearest the open
# end of nine rails, which then fed their cells over 11.1 um of rail (run R40). The macros'
# stripe vias are never dropped.
proc drop_stacks_near_markers {report margin {most 20} {reach 3.888}} {
  set handle [open $report]
  set markers [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $handle]]
  close $handle
  if {[llength $markers] / 5 > $most} {
    puts "[expr {[llength $markers] / 5}] markers, more than $most: no supply stack dropped"
    return
  }
  set areas {}
  foreach {match x0 y0 x1 y1} $markers {
    lappend areas [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {ord::microns_to_dbu $value}]
  }
  set stacks {}
  set vias {}
  set patches {}
  set rails {}
  set feeds {}
  set stripe_vias 0
  foreach supply {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
          if {$layer in {M3 M4 M5 M6} && [$box getDX] <= 1000 && [$box getDY] <= 1000} {
            lappend patches $box
          } elseif {$layer in {M1 M2} && [$box getDX] > [$box getDY]} {
            lappend rails [list $supply [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6}} {
          continue
        }
        set center [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}] $supply]
        set near_marker 0
        foreach area $areas {
          lassign $area x0 y0 x1 y1
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set near_marker 1
            break
          }
        }
        if {[$via getName] eq "macro_stripe_v45"} {
          incr stripe_vias $near_marker
          continue
        }
        dict lappend vias $center $box
        if {[[$via getBottomLayer] getName] eq "M2"} {
          dict set feeds $center 1
        }
        if {$near_marker} {
          dict set stacks $center 1
        }
      }
    }
  }

  # keep the last stack of every rail, and the stack nearest each end of a rail that would
  # otherwise be fed from further than reach
  set reach [ord::microns_to_dbu $reach]
  set end_kept 0
  foreach rail $rails {
    lassign $rail supply x0 y0 x1 y1
    set on_rail {}
    foreach center [dict keys $feeds] {
      lassign $center x y net
      if {$net eq $supply && 2 * $x0 <= $x && $x <= 2 * $x1 && 2 * $y0 <= $y && $y <= 2 * $y1} {
        lappend on_rail $center
      }
    }
    if {![llength $on_rail]} {
      continue
    }
    set kept 0
    foreach center $on_rail {
      if {![dict exists $stacks $center]} {
        incr kept
      }
    }
    if {!$kept} {
      dict unset stacks [lindex $on_rail 0]
    }
    foreach {end order} [list $x0 -increasing $x1 -decreasing] {
      set ordered [lsort -integer -index 0 $order $on_rail]
      set nearest [lindex $ordered 0]
      if {![dict exists $stacks $nearest]} {
        continue
      }
      set span ""
      foreach center $ordered {
        if {![dict exists $stacks $center]} {
          set span [expr {abs([lindex $center 0] - 2 * $end)}]
          break
        }
      }
      if {$span eq "" || $span > 2 * $reach} {
        dict unset stacks $nearest
        incr end_kept
      }
    }
  }

  set dropped 0
  dict for {center flag} $stacks {
    foreach box [dict get $vias $center] {
      odb::dbSBox_destroy $box
      incr dropped
    }
  }
  foreach box $patches {
    foreach center [dict keys $stacks] {
      lassign $center x y net
      if {2 * [$box xMin] <= $x && $x <= 2 * [$box xMax] && 2 * [$box yMin] <= $y && $y <= 2 * [$box yMax]} {
        odb::dbSBox_destroy $box
        incr dropped
        break
      }
    }
  }
  puts "dropped $dropped supply vias and patches beside [expr {[llength $markers] / 5}] markers"
  puts "kept $end_kept stacks at rail ends and $stripe_vias macro stripe vias beside the markers"
}
