# ----------------------------------------------------------------------------
# moved_buffer.tcl  One leaf clock buffer moved two sites east
# ----------------------------------------------------------------------------

# The buffer is the driver of the first port register of victim data bit 0
set block [ord::get_db_block]
set flop [$block findInst {u_stage.victim_port_data\[0\]$_DFF_P_}]
if {$flop eq "NULL"} {
  error "moved_buffer.tcl: no port register for victim data bit 0"
}
set buffer ""
foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq ""} {
  error "moved_buffer.tcl: no driver on the clock pin of [$flop getName]"
}
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + 2 * [[lindex [$block getRows] 0] getSpacing]}] $y
puts "moved_buffer.tcl: [$buffer getName] moved from $x $y"
