# timing of the netlist with one corner's parasitics and one mode's constraints
if {$::env(CHECK_VIEW) == "timing"} {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VERILOG_IN)
  link_design nelson_qm
  source $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_IN)

  # A port net has no routed metal, and a driver without loads needs none. Any other net must be annotated.
  set annotation $::env(CHECK_WORK)/annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set report [open $annotation]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin == ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[get_ports -quiet -of_objects $net] == "" && $loads != ""} {
      puts "unannotated net [get_full_name $net]"
    }
  }
  close $report

  # recovery and removal stand apart, as in sign-off's setup and hold figures
  foreach {side check} {max setup min hold} {
    set worst ""
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {[$end check_role] ni {recovery removal} && ($worst == "" || [$end slack] < $worst)} {
        set worst [$end slack]
      }
    }
    puts [format "worst %s %.4f" $check [expr {$worst * 1e9}]]
  }
}

# abstract in a fresh session
if {$::env(CHECK_VIEW) == "abstract"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(LEF_IN)
  set master [[ord::get_db] findMaster nelson_qm]
  puts [format "abstract %s %.3f x %.3f" [$master getName] \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    puts "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort -unique $layers]"
  }
  set layers {}
  foreach box [$master getObstructions] {
    lappend layers [[$box getTechLayer] getName]
  }
  puts "obstructions [llength [$master getObstructions]] [lsort -unique $layers]"
}

# timing model in a fresh session
if {$::env(CHECK_VIEW) == "model"} {
  read_liberty $::env(LIB_IN)
  report_lib_cell $::env(LIB_CELL)
}
