foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)

# The antenna diodes stay, because the parasitics name their pins. Bond pads, corners and fill are layout only.
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* sg13g2_fill_* bondpad_70x70} $::env(VERILOG_OUT)
