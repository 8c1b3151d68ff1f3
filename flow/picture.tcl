foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(IMAGE_OUT)
