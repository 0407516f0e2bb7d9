# Parasitics of one final layout, one SPEF for each corner
set platform $::env(PLATFORM_DIR)
set prefix $::env(HANDOFF_SPEF)

# layout
# OpenROAD can't read the router's database, so the layout comes from its DEF.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# cut resistances
# The technology LEF gives the vias no resistance, so the extraction would
# leave them at zero. We take the kit's values from its setRC.tcl, in
# kilohms there and in ohms in the database, as sign-off's extraction does.
set tech [ord::get_db_tech]
set kit_rc [open $platform/setRC.tcl]
set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $kit_rc]]
close $kit_rc
if {![llength $cuts]} { error "no via resistance found in $platform/setRC.tcl" }
foreach {line layer kilohms} $cuts {
  [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

# extraction
# The kit ships one rules file, so SS, TT and FF share this one extraction,
# as they do in sign-off's timing.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

write_spef ${prefix}_ss.spef

# The date is left empty, so that the same layout gives the same file.
set spef [open ${prefix}_ss.spef]
set text [read $spef]
close $spef
regsub {\*DATE "[^"]*"} $text {*DATE ""} text
set spef [open ${prefix}_ss.spef w]
puts -nonewline $spef $text
close $spef

foreach corner {tt ff} {
  file copy -force ${prefix}_ss.spef ${prefix}_$corner.spef
}
