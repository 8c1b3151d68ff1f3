foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_db $::env(DB_IN)
global_connect
write_db $::env(DB_OUT)

# The keep-out's routing obstruction is left out of the DEF, as the stream-out
# would draw it.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(DEF_OUT)
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* bondpad_70x70 sg13g2_fill_* sg13g2_antennanp} $::env(VERILOG_OUT)
