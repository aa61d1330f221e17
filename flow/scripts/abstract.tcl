# Abstract and timing view of one corner

source [file join [file dirname [info script]] platform.tcl]

set corner $::env(CORNER)
set view_dir $build_dir/abstract
if {[info exists ::env(ABSTRACT_DIR)] && $::env(ABSTRACT_DIR) ne ""} {
  set view_dir $::env(ABSTRACT_DIR)
}
set model_dir $view_dir/model
file mkdir $model_dir

# The views come from the routed and filled block with its extracted wires. ABSTRACT_ODB
# names a placed database instead, whose wires are estimated and whose clock is ideal, unless
# ABSTRACT_TREE is 1: the database's clock tree is then built and propagated, and the view is
# written at every slew, so that the top can be placed and clocked before the partition is routed.
# ABSTRACT_SPEF names the sign-off extraction of this corner in place of the flow's own.
set source_db $build_dir/6_final.odb
set spef_file $build_dir/6_final.spef
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  set spef_file $::env(ABSTRACT_SPEF)
}
set tree_view [expr {[info exists ::env(ABSTRACT_TREE)] && $::env(ABSTRACT_TREE) eq "1"}]
if {[info exists ::env(ABSTRACT_ODB)]} {
  set source_db $::env(ABSTRACT_ODB)
  set spef_file ""
}
if {![info exists ::env(ABSTRACT_ODB)] || $tree_view} {
  set ::clock_tree_built 1
}

# the block with this corner's libraries only
puts "view of $level at $corner from $source_db, parasitics [expr {$spef_file eq {} ? {estimated} : $spef_file}]"
read_db $source_db
read_platform_libs [list $corner]
set_extracted_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
# The model sets port delays aside, and the margins below set their own. The sign-off helper
# cannot replace or remove an input delay that counts from a register, so the session reads the
# constraints without their port delays.
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::sdc_$command
  proc ::$command {args} {}
}
read_sdc flow/sdc/$level.views.sdc
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::sdc_$command ::$command
}
if {$spef_file ne "" || $tree_view} {
  set_propagated_clock [all_clocks]
}

# Liberty model as the timer writes it
# write_timing_model sets every timing derate aside and checks each input at the slew of the
# session, 0 here. The margins below put the derates and the slew back (view_liberty.py).
set raw_lib $model_dir/${level}_$corner.lib
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $raw_lib
puts "wrote $raw_lib"

# LEF abstract, written once
if {$corner eq "ss"} {
  # The top's grid gives its supply pins only at the ends of the M8 straps, where the parent
  # lands its bumps on the M9 straps. The plan's supply layer is made the pins here, in this
  # session alone, which writes no database.
  set supply_layer [dict get $level_plan supply_layer]
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {$supply_layer in $layers} {
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_layer} {
          odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
          incr straps
        }
      }
    }
    $bpin setPlacementStatus FIRM
    puts "$net_name: $straps straps on $supply_layer made pins of the abstract"
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "wrote $view_dir/$level.lef"
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set table $model_dir/${level}_$corner.margins.tsv
set handle [open $table w]
puts $handle "kind\tclock\tport\tedge\tslew_ps\tvalue_ps"

# Delay arcs are derated again by the parent's own OCV, so they carry only what the macro's
# derate adds above the global one (10% against 5% in the levels' functional SDCs). Each
# output's slack with the macro at the global derate and at its own gives that share.
set global_late 1.05
set macro_late 1.10
set macros [get_lib_cells */fakeregfile_64x64]
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock -add_delay $outputs
}
set shares {}
foreach late [list $global_late $macro_late] {
  set_timing_derate -late -cell_delay $late $macros
  foreach port $outputs {
    foreach edge {rise fall} {
      dict lappend shares "[get_full_name $port] $edge" [get_property $port slack_max_$edge]
    }
  }
}
dict for {key slacks} $shares {
  lassign $slacks plain own
  if {[string is double -strict $plain] && abs($plain) < 1e6} {
    puts $handle "output_share\t-\t[join $key \t]\t0\t[expr {($plain - $own) / $global_late}]"
  }
}
unset_output_delay $outputs

# Input margins, one clock at a time, with the clock's uncertainty left to the parent. With
# every input at time 0, the slack at an input is its worst setup or hold check, so the
# margin is the period less the setup slack, or the negated hold slack, as the model counts it.
# The plain margins at slew 0 must give the model's own figures, which view_liberty.py checks.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
# The placed views serve CI's early checks only, so they take two slews to save its time.
set derated_slews {10 20 40 80 160 320 640}
if {[info exists ::env(ABSTRACT_ODB)] && !$tree_view} {
  set derated_slews {20 320}
}
foreach {setting slews} [list derated $derated_slews plain {0}] {
  if {$setting eq "plain"} {
    unset_timing_derate
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]

    # Cut the paths from this clock's inputs to the other clocks' registers, which the
    # crossings' own bounds would otherwise count into this clock's margins.
    foreach other [all_clocks] {
      if {$other ne $clock} {
        set_false_path -from $clock -to $other
      }
    }

    set_input_delay 0 -clock $clock $inputs
    foreach slew $slews {
      puts "margins to $clock_name, $setting, input slew $slew ps"
      set_input_transition $slew $inputs
      foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          set setup [get_property $port slack_max_$edge]
          if {[string is double -strict $setup] && abs($setup) < 1e6} {
            puts $handle "setup_$setting\t$clock_name\t$name\t$edge\t$slew\t[expr {$period - $setup}]"
          }
          set hold [get_property $port slack_min_$edge]
          if {[string is double -strict $hold] && abs($hold) < 1e6} {
            puts $handle "hold_$setting\t$clock_name\t$name\t$edge\t$slew\t[expr {-$hold}]"
          }
        }
      }
    }
    unset_input_delay -clock $clock $inputs
  }
}
close $handle
puts "wrote $table"
