# Hold of ports that only scan shift checks

# The functional SDC times the debug write data over two cycles and moves its hold check to the
# edge before the launch, so the hold repair leaves these ports alone. Scan shift still checks
# them against the minimum input delays that both modes share. Repaired like any other miss,
# the delay went on the nets after each port's NAND2, which the debug write strobes share, and
# the strobes then missed setup at the macros by 94.7 ps (run R46). So each port that misses
# gets delay cells on its own net, between its input buffer and its fan-out, where they delay
# nothing but that port's paths.
proc shift_hold_ports {} {
  return [get_ports -quiet dbg_wdata*]
}

# the port's worst hold slack at ff under a one-cycle check
proc port_hold_slack {port} {
  set worst ""
  foreach path [find_timing_paths -from $port -path_delay min -scenes ff -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Add delay cells named PREFIX_N in front of the fan-out of every port that misses the margin,
# one a round, and report what is left. PARASITICS names the estimate that the first round
# reads (none keeps the extracted wires); later rounds read the placement's.
proc delay_shift_hold_ports {margin cell rounds prefix parasitics} {
  set ports [shift_hold_ports]
  if {![llength $ports]} {
    return
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]

  # time the ports in one cycle, as scan shift does
  unset_path_exceptions -setup -from $ports
  unset_path_exceptions -hold -from $ports
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }

  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set buffered 0
    foreach port $ports {
      set slack [port_hold_slack $port]
      if {$slack eq "" || $slack >= $margin} {
        continue
      }

      # the net that fans out: after the input buffer, or the port's own
      set net [[$block findBTerm [get_full_name $port]] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1} {
        set first [[lindex $loads 0] getInst]
        set output [lindex [lmap iterm [$first getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {[string match BUF* [[$first getMaster] getName]] && $output ne "" && [$output getNet] ne "NULL"} {
          set net [$output getNet]
          set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        }
      }

      # a delay cell at the loads' centre, driving every load
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set index 0
      while {[$block findInst ${prefix}_$index] ne "NULL"} {
        incr index
      }
      set name ${prefix}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set load_net [odb::dbNet_create $block ${name}_net]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $load_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $load_net
      $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
      $buffer setPlacementStatus PLACED
      incr buffered
    }
    incr added $buffered
    if {!$buffered} {
      break
    }
    estimate_parasitics -placement
  }

  set left {}
  set worst ""
  foreach port $ports {
    set slack [port_hold_slack $port]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
    if {$slack ne "" && $slack < $margin} {
      lappend left [format "%s %.1f" [get_full_name $port] $slack]
    }
  }

  # Give the functional exceptions back. These lines repeat the functional SDC's.
  set_multicycle_path 2 -setup -from $ports
  set_multicycle_path 2 -hold -from $ports
  puts [format "shift hold: %d delay cells on the ports' own nets, worst one-cycle hold %.1f ps at ff, %d ports under %.1f ps: %s" \
    $added $worst [llength $left] $margin [lrange $left 0 9]]
}
