# Power grid

source [file join [file dirname [info script]] platform.tcl]

read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]

# cut the rows around the macros and insert taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL$lvt_suffix \
  -endcap_master TAPCELL$lvt_suffix \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Rows cut short beside a macro get no endcap below a minimum length. Fail on any row
# segment that ends up without a tap within the distance, rather than wait for sign-off.
set units [$block getDbUnitsPerMicron]
set reach [expr {$tap_distance * $units}]
set taps_at {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL$lvt_suffix"} {
    set tap_box [$inst getBBox]
    dict lappend taps_at [$tap_box yMin] [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}]
  }
}
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps {}
  if {[dict exists $taps_at [$box yMin]]} {
    foreach x [dict get $taps_at [$box yMin]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend taps $x
      }
    }
  }
  set taps [lsort -integer $taps]
  set gaps {}
  if {[llength $taps] > 0} {
    lappend gaps [expr {[lindex $taps 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $taps end]}]
    foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
      lappend gaps [expr {($right - $left) / 2}]
    }
  }
  if {[llength $taps] == 0 || [tcl::mathfunc::max {*}$gaps] > $reach} {
    incr bare_rows
    puts "row [$row getName] at y [expr {[$box yMin] / double($units)}] has cells beyond $tap_distance um of a tap"
  }
}
if {$bare_rows > 0} {
  error "$bare_rows rows lack taps"
}
puts "taps: every row within $tap_distance um, [cell_count TAPCELL*] tap cells"

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {[dict exists $level_plan straps]} {
  # Followpins on M1 and M2, straps on M5 that run to the partition edge and become its
  # supply pins, so the top can land on them from M6.
  set straps [dict get $level_plan straps]
  define_pdn_grid -name core -voltage_domains CORE -pins [dict get $straps layer]
  add_pdn_stripe -grid core -layer M1 -width $followpin_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $followpin_width -followpins
  add_pdn_stripe -grid core -layer [dict get $straps layer] \
    -width [dict get $straps width] \
    -spacing [dict get $straps spacing] \
    -pitch [dict get $straps pitch] \
    -offset [dict get $straps offset] \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  # Stacks from the rails to the straps span the strap's width in V2 and V3, and their M3
  # pads then close 6 vertical tracks at every strap. A stack carries microamperes, so
  # stack_columns cuts a row are enough and leave the tracks to the router.
  add_pdn_connect -grid core -layers {M2 M5} -max_columns $stack_columns

  # macro grid: the M5 straps cross the macros' M4 stripes
  if {[dict exists $level_plan macros]} {
    lassign $macro_grid_halo grid_halo_x grid_halo_y
    define_pdn_grid -macro -name macros -voltage_domains CORE \
      -cells [dict get $level_plan macros master] \
      -halo "$grid_halo_x $grid_halo_y $grid_halo_x $grid_halo_y"
    add_pdn_connect -grid macros -layers $macro_grid_layers
  }
} else {
  # Followpins in the strips and channels, and M7 to M9 over the whole die. The partitions'
  # abstracts block M1 to M5, so the rails stop at their edges and reach M7 through stacks.
  set grid [dict get $level_plan grid]
  define_pdn_grid -name core -voltage_domains CORE
  foreach layer [dict get $grid followpins] {
    add_pdn_stripe -grid core -layer $layer -width $followpin_width -followpins
  }
  foreach straps [dict get $grid straps] {
    add_pdn_stripe -grid core -layer [dict get $straps layer] \
      -width [dict get $straps width] \
      -spacing [dict get $straps spacing] \
      -pitch [dict get $straps pitch] \
      -offset [dict get $straps offset]
  }
  add_pdn_connect -grid core -layers {M1 M2}
  # The stacks from the rails to M7 hold V6 arrays across the M7 strap's width, whose cuts
  # stood 34 nm apart against the 45 nm of V6.S.1-2-3 (22,103 markers in run R13), so they
  # take the partition grid's cut pitch too. They carry little current, so they are kept
  # narrow as in the partitions.
  add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7 -max_columns $stack_columns
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

  # Partition grid: M6 straps cross each partition and land on its M5 supply pins. They stay
  # off the strips and channels, where a strap would cover a rail of the other net and cut
  # that rail's stacks to M7.
  lassign $partition_grid_halo grid_halo_x grid_halo_y
  define_pdn_grid -macro -name partitions -voltage_domains CORE -cells $block_levels \
    -grid_over_boundary -halo "$grid_halo_x $grid_halo_y $grid_halo_x $grid_halo_y"
  foreach straps [dict get $grid partition_straps] {
    add_pdn_stripe -grid partitions -layer [dict get $straps layer] \
      -width [dict get $straps width] \
      -spacing [dict get $straps spacing] \
      -pitch [dict get $straps pitch] \
      -offset [dict get $straps offset]
  }

  # The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing
  # rules, so their pitch is set.
  add_pdn_connect -grid partitions -layers {M5 M6}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
}

pdngen

set_upper_layer_rc
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
