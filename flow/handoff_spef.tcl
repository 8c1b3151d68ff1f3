foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# The DEF is read afresh, so each cut layer keeps the technology LEF's resistance per cut.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)

# corners
# The rules hold one process corner, so every corner's file is the same extraction. The slow and fast files carry 12%
# more and 12% less capacitance through the file's unit, as sign-off makes its maximum and minimum RC corners.
set scales {slow 1.12 typ 1 fast 0.88}
foreach {spef role} $::env(SPEF_OUT) {
  write_spef $spef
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
