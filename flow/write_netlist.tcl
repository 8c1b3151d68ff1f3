foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* bondpad_70x70} $::env(VERILOG_OUT)
