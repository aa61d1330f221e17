# Clock gate copies for the ECOs' clock-slew repair

# Give each clock gate whose net keeps a pin over clock_slew_limit at ss, with the gate already
# the largest of its ladder, a copy of itself for the far half of its loads, halfway between
# the gate and their centre. The copy shares the gate's clock, enable and test-enable nets, so
# its loads keep their clock arrival. A repeater behind the gate, as the tree stages put one,
# delays them by more than the ECO's timing can see on a routed database: the mask's ECO of run
# R44 timed a BUFx16f behind the ICGx5 g_reg[33].u_gate.u_icg_group3 at 6.9 ps at ff, its routes
# read about 20 ps, and hold at the moved registers fell to -8.6 ps at ff.
# Needs clock_slew_repair.tcl (clock_slew_drivers) and channels.tcl (pin_center).
proc copy_slow_clock_gates {prefix} {
  set block [ord::get_db_block]
  set copied 0
  foreach inst [clock_slew_drivers] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      puts "clock slew: [$inst getName] ([$master getName]) is not a clock gate and is left"
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    lassign [pin_center $output] x0 y0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_center $iterm] x y
        lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $iterm]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far])}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])}]
    set name ${prefix}_$copied
    set copy [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach load $far {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {round(($x + $x0) / 2.0)}] [expr {round(($y + $y0) / 2.0)}]
    $copy setPlacementStatus PLACED
    puts "clock slew: [$inst getName] copied as $name for [llength $far] of [llength $loads] loads"
    incr copied
  }
  return $copied
}
