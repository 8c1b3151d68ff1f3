foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_db $::env(DB_IN)

set block [ord::get_db_block]
set die [$block getDieArea]
set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}

proc microns {dbu} {
  format %.1f [ord::dbu_to_microns $dbu]
}

# pads by side, from the edge nearest each pad cell
foreach side {west east north south} {
  set rows($side) {}
}
set signal_pads 0
set corners 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] == "sg13g2_Corner"} {
    incr corners
  }
  if {![$master isPad] || [$master getName] == "sg13g2_Corner" || [string match sg13g2_Filler* [$master getName]]} {
    continue
  }
  set cell [$master getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]

  if {[dict exists $supplies $cell]} {
    set net [dict get $supplies $cell]
    set iterm [$inst findITerm [string tolower $net]]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getName] != $net} {
      utl::error FLW 911 "supply pad [$inst getName] is not on $net"
    }
    set direction [string tolower [[$iterm getNet] getSigType]]
    set drive supply
    set group [expr {[string match IO* $net] ? "I/O" : "core"}]
  } else {
    set iterm [$inst findITerm pad]
    set bterms [[$iterm getNet] getBTerms]
    if {[llength $bterms] != 1} {
      utl::error FLW 912 "signal pad [$inst getName] reaches [llength $bterms] ports"
    }
    set net [[lindex $bterms 0] getName]
    set direction [string tolower [[lindex $bterms 0] getIoType]]
    if {[regexp {^sg13g2_IOPadOut(\d+)mA$} $cell -> current]} {
      set drive "$current mA output"
    } elseif {$cell == "sg13g2_IOPadIn"} {
      set drive input
    } else {
      utl::error FLW 913 "pad [$inst getName] has the unknown cell $cell"
    }
    set group ""
    incr signal_pads
  }

  set bond_pad [$block findInst IO_BOND_[$inst getName]]
  if {$bond_pad == "NULL"} {
    utl::error FLW 914 "pad [$inst getName] has no bond pad"
  }
  set bond_size [microns [[$bond_pad getMaster] getWidth]]
  set bond_box [$bond_pad getBBox]
  set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
  set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
  set along [expr {$side == "west" || $side == "east" ? $y : $x}]
  lappend rows($side) [list $along [$inst getName] $cell $net $direction $drive $group \
    [microns $bond_x] [microns $bond_y]]
}

# reStructuredText
set pads 0
foreach side {west east north south} {
  set rows($side) [lsort -integer -index 0 $rows($side)]
  incr pads [llength $rows($side)]
}
set side_counts [lsort -unique [lmap side {west east north south} {llength $rows($side)}]]
if {[llength $side_counts] != 1} {
  utl::error FLW 915 "the sides hold different numbers of pads: $side_counts"
}
set die_side [microns [expr {[$die xMax] - [$die xMin]}]]

proc paragraph {out text} {
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line != "" && [string length "$line $word"] > 110} {
      puts $out $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  puts $out $line
  puts $out ""
}

set out [open $::env(PADS_OUT) w]
puts $out "Nelson-QM pads"
puts $out "=============="
puts $out ""
paragraph $out "The [format %.2f [expr {$die_side / 1000.0}]] mm die has a ring of $pads pads from the kit's I/O\
  library, $side_counts on each side between the $corners corner cells. Of these, $signal_pads are signal pads and\
  [expr {$pads - $signal_pads}] are supply pads, and each pad cell has a [format %g $bond_size] um bond pad outside\
  it, towards the die edge. A signal pad runs its pad side from IOVDD and IOVSS and its core side from VDD and VSS,\
  so the supply group is given for supply pads only."
paragraph $out "This file is generated from the final layout database by flow/pad_list.tcl (make pads). Positions are\
  the bond pads' centres in die coordinates, in micrometres. West and east pads are numbered from bottom to top,\
  north and south pads from west to east."
set header {No. Pad Cell Net Direction Drive Supply {x (um)} {y (um)}}
foreach side {west east north south} {
  set table {}
  set number 0
  foreach row $rows($side) {
    lappend table [list [incr number] {*}[lrange $row 1 end]]
  }
  set widths {}
  for {set column 0} {$column < [llength $header]} {incr column} {
    set width [string length [lindex $header $column]]
    foreach row $table {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set title "[string totitle $side] side"
  puts $out ""
  puts $out $title
  puts $out [string repeat - [string length $title]]
  puts $out ""
  puts $out $rule
  puts $out [string trimright [join [lmap text $header width $widths {format %-*s $width $text}] " "]]
  puts $out $rule
  foreach row $table {
    puts $out [string trimright [join [lmap text $row width $widths {format %-*s $width $text}] " "]]
  }
  puts $out $rule
}
close $out
