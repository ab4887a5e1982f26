# A SPEF of another netlist reads with warnings only. A net that it covers
# only in part fails the session, and so do more than one driver in twenty
# with no parasitics at all. The routed top has about 3% of those, which are
# dangling inputs and dummy clock loads.
proc read_checked_spef {file} {
  read_spef $file
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "read_checked_spef: cannot read report_parasitic_annotation"
  }
  set nets [llength [get_nets *]]
  if {$partial > 0} {
    error "read_checked_spef: $partial drivers only partly annotated by $file"
  }
  if {$bare * 20 > $nets} {
    error "read_checked_spef: $bare drivers of $nets nets without parasitics in $file"
  }
  puts "read_checked_spef: $file, $bare drivers of $nets nets without parasitics"
}
