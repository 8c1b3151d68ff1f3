foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_db $::env(DB_IN)

write_abstract_lef $::env(LEF_OUT)
