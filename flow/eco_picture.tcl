foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# the cells that the ECO added or put to use, highlighted over the area that holds them, without wires
set names {}
set nets {}
set report [open $::env(REPORT_IN)]
while {[gets $report line] >= 0} {
  if {[lindex $line 0] in {added: used:}} {
    lappend names [string map {/ \\/ [ \\[ ] \\]} [lindex $line 1]]
  }
  if {[lindex $line 0] eq "net:"} {
    lappend nets [lindex $line 1]
  }
}
close $report
set block [ord::get_db_block]
set x_min 1e9
set y_min 1e9
set x_max 0
set y_max 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    puts "eco_picture: no instance $name in the DEF"
    exit 1
  }
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [ord::dbu_to_microns [$box xMin]])}]
  set y_min [expr {min($y_min, [ord::dbu_to_microns [$box yMin]])}]
  set x_max [expr {max($x_max, [ord::dbu_to_microns [$box xMax]])}]
  set y_max [expr {max($y_max, [ord::dbu_to_microns [$box yMax]])}]
  gui::highlight_inst $name 0
}
# a metal change shows its own nets alone
foreach name $nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net == "NULL"} {
    set net [[ord::get_db_block] findNet [string map {/ \\/ [ \\[ ] \\]} [string map {\\ ""} $name]]]
  }
  if {$net == "NULL"} {
    puts "eco_picture: no net $name in the DEF"
    exit 1
  }
  gui::focus_net $net
}
set margin 20
save_image -width $::env(IMAGE_WIDTH) \
  -area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal [expr {$nets ne {}}]] \
  -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(IMAGE_OUT)
puts "eco_picture: [llength $names] cells in ($x_min $y_min) to ($x_max $y_max) um"
exit
