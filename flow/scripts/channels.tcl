# Channels between macro columns

# Put a buffer in front of some loads, driven from a given net, at a given place.
proc add_buffer {master name driver_net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [$driver_net getSigType]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the middle of a pin's shapes
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the channels between the macro columns. Macros block M1 to M4, so nothing runs
# east or west across a column, and a net between two channels has to leave by the
# channels' mouths above or below the macro rows.
proc find_channels {} {
  global channels rows_bottom rows_top
  set block [ord::get_db_block]
  set columns {}
  set rows_bottom ""
  set rows_top ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend columns [list [$box xMin] [$box xMax]]
      if {$rows_bottom eq "" || [$box yMin] < $rows_bottom} {
        set rows_bottom [$box yMin]
      }
      if {$rows_top eq "" || [$box yMax] > $rows_top} {
        set rows_top [$box yMax]
      }
    }
  }
  set channels {}
  if {![llength $columns]} {
    return
  }
  set core [$block getCoreArea]
  set left [$core xMin]
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column column_left column_right
    if {$column_left - $left > [ord::microns_to_dbu 2.0]} {
      lappend channels [list $left $column_left]
    }
    set left [expr {max($left, $column_right)}]
  }
  if {[$core xMax] - $left > [ord::microns_to_dbu 2.0]} {
    lappend channels [list $left [$core xMax]]
  }
  puts "[llength $channels] channels between the macro columns"
}

# The channel that holds a point, or -1 outside the macro rows. A reach widens each channel,
# so that a macro's pin, whose shapes lie just inside the macro's edge, counts in the channel
# that it faces.
proc channel_of {x y {reach 0}} {
  global channels rows_bottom rows_top
  if {![llength $channels] || $y < $rows_bottom || $y > $rows_top} {
    return -1
  }
  set index 0
  foreach channel $channels {
    lassign $channel left right
    if {$x >= $left - $reach && $x <= $right + $reach} {
      return $index
    }
    incr index
  }
  return -1
}

# the channel of a pin, a macro's pin counting in the channel that it faces
proc pin_channel {iterm} {
  set reach 0
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set reach [ord::microns_to_dbu 0.5]
  }
  return [channel_of {*}[pin_center $iterm] $reach]
}

# Split every signal net that runs from one channel into another with a buffer at the far
# channel's mouth, on the side where the detour is shorter. A net whose driver lies above or
# below the macro rows and whose loads stand in several channels gets a buffer at each
# channel's mouth on the driver's side. The global router does not find such detours by
# itself and routes across the macros instead.
proc split_channel_nets {master prefix {types SIGNAL}} {
  global channels rows_bottom rows_top
  set block [ord::get_db_block]
  set mouths {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni $types || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_center $driver] driver_x driver_y
    set home [pin_channel $driver]
    set groups {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set channel [pin_channel $iterm]
        if {$channel >= 0 && $channel != $home} {
          dict lappend groups $channel $iterm
        }
      }
    }
    if {$home < 0 && [dict size $groups] < 2} {
      continue
    }
    dict for {channel loads} $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [pin_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $loads]}]
      set y [expr {$sum_y / [llength $loads]}]
      if {$home < 0} {
        set side [expr {$driver_y > $rows_top ? "top" : "bottom"}]
      } elseif {2 * $rows_top - $driver_y - $y < $driver_y + $y - 2 * $rows_bottom} {
        set side top
      } else {
        set side bottom
      }
      if {$home >= 0 && [$net getSigType] eq "SIGNAL"} {
        dict lappend mouths "$channel $side $home" [list $x $net $loads]
      } else {
        dict lappend mouths "$channel $side" [list $x $net $loads]
      }
    }
  }

  # Spread each mouth's buffers over the channel's width and a few rows. Placed at their
  # loads' centre, 96 of the lane's buffers stood in one 10 um square at a mouth, which held
  # most of its detailed-routing violations (run R07). A signal from one channel into another
  # gets its buffer under or over the macro column between the two, with about 1 um of row for
  # each buffer. At the far channel's mouth, most of the 141 buffers in four rows under the hi
  # channel were of such signals, and detailed routing stopped there (run R44).
  set count 0
  set added 0
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  dict for {key buffers} $mouths {
    lassign $key channel side home
    lassign [lindex $channels $channel] left right
    if {$home ne ""} {
      lassign [lindex $channels $home] home_left home_right
      if {$home < $channel} {
        lassign [list $home_right $left] left right
      } else {
        lassign [list $right $home_left] left right
      }
    }
    set left [expr {$left + [ord::microns_to_dbu 1.0]}]
    set width [expr {$right - [ord::microns_to_dbu 1.0] - $left}]
    set pitch [expr {double($width) / [llength $buffers]}]
    set row_count [expr {max(4, int(ceil([llength $buffers] * [ord::microns_to_dbu 1.0] / double($width))))}]
    set index 0
    foreach buffer [lsort -integer -index 0 $buffers] {
      lassign $buffer x net loads
      set x [expr {$left + ($index + 0.5) * $pitch}]
      set rows [expr {($index % $row_count) * $row_height}]
      if {$side eq "top"} {
        set y [expr {$rows_top + [ord::microns_to_dbu 1.5] + $rows}]
      } else {
        set y [expr {$rows_bottom - [ord::microns_to_dbu 1.0] - $rows}]
      }
      while {[$block findInst ${prefix}_$count] ne "NULL"} {
        incr count
      }
      add_buffer $master ${prefix}_$count $net $loads $x $y
      incr count
      incr added
      incr index
    }
  }
  puts "split nets at the channel mouths with $added buffers"
  return $added
}
