foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)

# via resistance
# The flow's wire estimates left the cut layers at a tenth of the technology LEF's resistance per cut, and extraction
# takes the database's, so each cut layer gets the LEF's value again (Via1 to Via4 20 ohm, TopVia1 4, TopVia2 2.2).
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    continue
  }
  if {$layer != "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set cut [$tech findLayer $layer]
    if {[$cut getType] == "CUT"} {
      $cut setResistance $ohms
      puts "via resistance $layer $ohms ohm"
    }
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name == $layer} {
    set layer ""
  }
}
close $lef

extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_OPTIONS)

# Only nets with routed metal are written. A port net joins the pad cell's pad pin to its bond pad by abutment, and
# extraction would price the two cells' pin and obstruction shapes as wire, about 1.6 pF a port.
set routed {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    lappend routed [$net getName]
  }
}

# corners
# The rules hold one process corner, so every corner's file is the same extraction. The slow and fast files carry 12%
# more and 12% less capacitance through the file's unit, as sign-off makes its maximum and minimum RC corners.
set scales {slow 1.12 typ 1 fast 0.88}
foreach {spef role} $::env(SPEF_OUT) {
  write_spef -nets $routed $spef
  set file [open $spef]
  set text [read $file]
  close $file
  if {[regsub -all -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $scales $role] PF" text] != 1} {
    utl::error FLW 921 "$spef has no single capacitance unit of 1 PF"
  }
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
}
