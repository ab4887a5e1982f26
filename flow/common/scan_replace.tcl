# scan flops
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  if {[string match SDFH* $master_name]} {
    continue
  }

  # SDFH has only QN, which inverts the captured bit as DFFHQN's QN does, so
  # the twin of the same drive and threshold voltage keeps the function.
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    error "scan_replace: $name is a $master_name, which has no scan twin"
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable

  # SI takes the flop's own QN until the chains are stitched after global
  # placement, which needs no tie cells and changes nothing while scan_en is 0.
  [$scan findITerm SI] connect $output
  incr replaced
}

puts "scan_replace: $replaced flops replaced, $kept kept plain"
