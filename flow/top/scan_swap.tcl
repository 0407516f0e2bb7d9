# Scan flops in place of the top's plain ones, and scan_en on every clock gate
source flow/top/setup.tcl
read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Both reset synchronizers keep plain flops and stay off the chains.
set synchronizers {u_resets.u_core_sync.* u_resets.u_reg_sync.*}

# flops
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_S?L$} [[$inst getMaster] getName] -> drive]} continue
  set synchronizer 0
  foreach pattern $synchronizers {
    if {[string match $pattern $name]} { set synchronizer 1 }
  }
  if {$synchronizer} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept"
if {$kept != 4} { error "scan_swap: expected 4 synchronizer flops, found $kept" }

# clock gates
# Inferred gates come with their test enable tied low. Shift needs every
# gate open, so all of them take scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  if {[$pin getNet] ne $scan_en} {
    $pin disconnect
    $pin connect $scan_en
    incr gates
  }
}
puts "scan_swap: $gates clock gates moved to scan_en"

# unused tie cells
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

global_connect

write_stage scan_swap
