# Timing session of one corner

# Read the LVT and SLVT cells, the register-file macro and any partition timing views of a
# corner. The macro has only a typical view, which serves every corner.
proc read_corner_libraries {corner views} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [string toupper $corner]
  puts "reading the $process libraries"
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty [mended_sequential_library $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib
  foreach view $views {
    puts "reading $view"
    read_liberty $view
  }
}

# The ICG's falling arc carries the condition "(ENA) + (!ENA * SE)", which disables its default
# arc once SE is held at 1 in shift mode, so no rising edge passes and every gated register goes
# untimed. Read a copy without that condition, as sign-off does.
proc mended_sequential_library {path} {
  set copy_dir $::env(CHECK_LIBRARY_DIR)
  file mkdir $copy_dir
  set copy [file join $copy_dir [file tail $path]]
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    error "$path has no clock gate arc to mend"
  }
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  puts "mended $count clock gate arcs in $copy"
  return $copy
}

# Link the netlists under the top, then read the parasitics. Each entry is an instance path,
# or - for the top itself, and a SPEF file.
proc read_level {netlists top spef_entries} {
  foreach netlist $netlists {
    puts "reading $netlist"
    read_verilog $netlist
  }
  link_design $top
  foreach entry $spef_entries {
    lassign $entry path file
    if {$path eq "-"} {
      puts "reading $file"
      read_spef $file
    } else {
      puts "reading $file under $path"
      read_spef -path $path $file
    }
  }
  if {![llength $spef_entries]} {
    puts "no parasitics: wires are not counted"
  }
}

# Read a mode's constraints. A netlist without a clock tree keeps its clocks ideal. The SDCs
# source sign-off's helper file, which defines the ::clock_arrival procedures.
proc read_mode_constraints {sdc_files clocks} {
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  foreach sdc_file $sdc_files {
    puts "reading $sdc_file with $clocks clocks"
    read_sdc $sdc_file
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Open one corner of a design as the check's environment gives it.
proc open_check_session {top} {
  read_corner_libraries $::env(CHECK_CORNER) $::env(CHECK_VIEWS)
  read_level $::env(CHECK_NETLISTS) $top [split $::env(CHECK_SPEF) ";"]
  read_mode_constraints $::env(CHECK_SDC) $::env(CHECK_CLOCKS)
}

# Count the drivers whose nets the parasitics leave out, wholly or in part, and list them.
proc parasitic_gaps {report} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set handle [open $report w]
  puts -nonewline $handle $text
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation gave no count, see $report"
  }
  puts "parasitics: $missing drivers unannotated, $partial partially"
  return [list $missing $partial]
}

# Stop unless every driver is annotated.
proc require_annotation {report} {
  if {![string length $::env(CHECK_SPEF)]} {
    return
  }
  lassign [parasitic_gaps $report] missing partial
  if {$missing || $partial} {
    error "$missing drivers unannotated and $partial partially, see $report"
  }
}
