# Hold repair that keeps off setup-critical nets, shared by the partitions' ECO and the top's
# tree and routing stages

# The nets on paths with less setup slack at ss than the guard, which the hold repair leaves
# alone. OpenROAD's hold repair buffers a path where the hold miss starts, and a port's data
# that fans out to three macro copies gets the buffers before the fan-out. In run R37 the lane's
# dbg_wdata[16] reached u_sram_a_odd_lo 8.9 ps early at ff (its clock behind four balance
# cells) and u_sram_c_odd_hi with 94.3 ps of setup at ss; the repair put three HB1xp67 in front
# of the NAND2 that feeds all copies, and setup at the c copy read -150.9 ps on the ECO's routes.
# Kept off those nets, the buffers go on the early copy's own branch.
# With through set, a net counts when any path through its driver has less slack than the guard,
# not only the worst path to some endpoint. At the top, load_slot[0]'s path into the debug core's
# write strobes was no endpoint's worst, so the repair of run R44 put an HB2xp67 (106 ps at ss)
# on the port's net ahead of that fan-out, and setup there fell from about +58 to -48.2 ps.
proc setup_critical_nets {guard {through 0}} {
  set nets {}
  if {$through} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      } else {
        set pin [get_ports -quiet [lmap bterm [$net getBTerms] {$bterm getName}]]
      }
      foreach item $pin {
        set slack [get_property $item slack_max]
        if {[string is double -strict $slack] && $slack < $guard} {
          if {$driver ne "NULL"} {
            set sta_net [get_nets -quiet -of_objects $item]
          } else {
            set sta_net [get_nets -quiet [get_full_name $item]]
          }
          foreach found $sta_net {
            dict set nets [get_full_name $found] $found
          }
          break
        }
      }
    }
    return [dict values $nets]
  }
  foreach path [find_timing_paths -path_delay max -scenes ss -slack_max $guard \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        set net [get_nets -quiet [get_full_name $pin]]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      foreach item $net {
        dict set nets [get_full_name $item] $item
      }
    }
  }
  return [dict values $nets]
}

# A hold miss that the repair left, on a net that it had to leave alone, gets a buffer of its
# own right in front of the early endpoint, named PREFIX_N, where the endpoint itself has the
# setup slack for it. In run R37, dbg_wdata[16]'s net from its OAI21 drives u_sram_a_odd_lo
# directly and the BUFx5 on to the b and c copies, so only a buffer for the a copy's pin alone
# mends its -10.9 ps.
proc hold_buffers_at_loads {margin guard cell rounds prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  set left {}
  for {set round 0} {$round < $rounds} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes ff -slack_max $margin \
                    -group_path_count 10000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
    set left {}
    set buffered 0
    foreach pin $ends {
      if {[get_property $pin is_port] || [get_property $pin slack_max] < $guard} {
        lappend left [get_full_name $pin]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set box [$iterm getBBox]
      set index 0
      while {[$block findInst ${prefix}_$index] ne "NULL"} {
        incr index
      }
      set name ${prefix}_$index
      # the hold repair's guard on the net is lifted for the change and put back
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      set buffer [odb::dbInst_create $block $master $name]
      set load_net [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $load_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $load_net
      $net setDoNotTouch $kept
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      incr buffered
    }
    incr added $buffered
    if {!$buffered} {
      break
    }
  }
  puts "hold at the loads: $added buffers; [llength $left] endpoints under [format %.1f $margin] ps left: [lrange $left 0 9]"
}
