# Picture of a placed or routed layout: openroad -exit scripts/layout_image.tcl
# with DEF, IMAGE, WIDTH (pixels) and LEFS (space separated) in the environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros only, supplies and signal wires hidden
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE)
