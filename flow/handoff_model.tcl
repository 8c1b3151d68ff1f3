# One corner a session, because with several loaded the model takes clock-to-output from the slowest.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)

# The constraints come without set_driving_cell, which the model would otherwise count into every arc.
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

write_timing_model -library_name $::env(LIB_NAME) -cell_name nelson_qm $::env(LIB_OUT)
