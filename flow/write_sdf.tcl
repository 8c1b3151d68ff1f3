# One corner a session, as in sign-off, so that no delay mixes two corners.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_db $::env(DB_IN)

# parasitics of the corner, as sign-off extracts them
read_spef $::env(SPEF_IN)

# Only the board's drivers and loads are read, with no case analysis, so that every arc of the scan muxes and
# clock muxes keeps its delay for whatever mode the simulation runs in.
source $::env(ENVIRONMENT_SDC)

write_sdf -divider / -no_timestamp -digits 4 {*}$::env(SDF_OPTIONS) $::env(SDF_OUT)
