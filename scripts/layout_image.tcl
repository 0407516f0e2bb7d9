# Picture of a placed or routed layout: openroad -exit scripts/layout_image.tcl
# with DEF, IMAGE, WIDTH (pixels) and LEFS (space separated) in the
# environment. Cells and macros are drawn, wires hidden. FLOORPLAN=1 draws
# only outlines of blocks and standard cells, for a die too large to show them.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach net {Signal Clock Power Ground} {
  lappend options -display_option [list Nets/$net false]
}

if {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "1"} {
  # floorplan: outlines and names, no shapes, fill or blockage hatching
  foreach control {Layers/* Instances/Physical/* Blockages/Placement} {
    lappend options -display_option [list $control false]
  }
  set outline [file rootname $::env(IMAGE)].outline.png
  save_image -width $::env(WIDTH) {*}$options $outline

  # The viewer skips cells narrower than about a pixel, so the cells are drawn
  # at four times the width and scaled down onto the outlines.
  set detail [file rootname $::env(IMAGE)].detail.png
  save_image -width [expr {4 * $::env(WIDTH)}] {*}$options -display_option {Misc/Instances/Names false} $detail

  set size [exec magick identify -format %wx%h $outline]
  exec magick $detail -filter Box -resize $size! -level 0%,65% $outline -compose Lighten -composite $::env(IMAGE)
  file delete $outline $detail
} else {
  save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
}
