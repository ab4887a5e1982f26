# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M4 and M5, so its estimate takes M5 instead.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off now and hung on
# the register tree after it is built.
# CTS_DETACH_MASTERS names the macros so treated (default every one). A
# hardened block stays on the tree, which then balances its insertion delay.
set ::macro_clock_pins {}
set detach [expr {[info exists ::env(CTS_DETACH_MASTERS)] ? $::env(CTS_DETACH_MASTERS) : "*"}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set matched 0
  foreach pattern $detach {
    if {[string match $pattern [$master getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"
