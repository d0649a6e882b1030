# Scan swap: every DFFHQN becomes the LVT SDFH of the same drive

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan flop has two more pins, so the master cannot be swapped in place:
# each flop is rebuilt under its own name with its nets, and SE joins scan_en.
# SI stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 902 "$plain flops have no scan twin."
}
utl::report "Scan swap: $swapped flops now scan flops"
