source $::env(FLOW_DIR)/bank_channels.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANNEL BRANCHES
# Each bank channel gets its own branch of clk_core, from a buffer placed at its
# mouth before the tree is built, so that the tree builder balances the root
# against the delay behind it. Built after balancing, as in release 2.0, such
# buffers added up to two levels and 0.05 ns of skew.
# The clock pins of the two macros on the channel's edges join the branch too.
# Left on the root, each got a leaf of the main tree deep in the channel, which
# drove nothing once macro_clocks.tcl had moved the pin to its tap, and in run 43
# the two of bank 3 kept a tree net of 1,712 um routed through the mouth.
set mouth_inset 10.0          ;# um from the mouth into the channel
set edge_margin 5.0           ;# um beyond the channel's edges, where the macro pins lie
set root [[$block findBTerm clk_core] getNet]
set index 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1 mouth_x
  set loads {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[inside [list $x0 [expr {$y0 - $edge_margin * $dbu}] $x1 [expr {$y1 + $edge_margin * $dbu}]] $x $y]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set buffer_x [expr {$mouth_x / double($dbu) + ($mouth_x == $x1 ? -1 : 1) * $mouth_inset}]
  set buffer_y [expr {($y0 + $y1) / 2.0 / $dbu}]
  set name "clk_core_channel_$index"
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap iterm $loads {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
    -location [list $buffer_x $buffer_y] -buffer_name $name -net_name $name
  set branch [[lindex $loads 0] getNet]
  $branch setSigType CLOCK
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      set name [[$iterm getInst] getName]
    }
  }
  utl::info FLW 960 [format "%s: %d clock pins of the channel at %.0f um behind a buffer at its mouth." $name [llength $loads] $buffer_y]
  incr index
}
$root setSigType CLOCK
