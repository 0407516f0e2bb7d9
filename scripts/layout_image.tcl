# Picture of a placed or routed layout: openroad -exit scripts/layout_image.tcl
# with DEF, IMAGE, WIDTH (pixels) and LEFS (space separated) in the
# environment. Cells and macros are drawn and signal wires hidden; with
# SUPPLIES=1 the supply straps are drawn too.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set supplies [expr {[info exists ::env(SUPPLIES)] && $::env(SUPPLIES) eq "1" ? "true" : "false"}]
save_image -width $::env(WIDTH) \
  -display_option [list Nets/Power $supplies] \
  -display_option [list Nets/Ground $supplies] \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE)
