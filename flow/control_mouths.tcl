set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RESET AND SCAN ENABLE TREES AT THE CHANNEL MOUTHS
# A bank channel opens only to the spine, so a tree net between a repeater on one
# side of a channel's edge and pins on the other is routed round through the
# mouth. The trees place their repeaters before legalization, which can move one
# across the edge: in run 60 a reset tree net into bank 0's channel read 1.014 ns.
# With every cell legal, the pins across the edge get a buffer of their own at
# the mouth, on their side of it.
set mouth_inset 10.0          ;# um from the mouth, on the side of the pins
set mouths 0
foreach inst [$block getInsts] {
  if {![regexp {_tree_l\d+_\d+} [$inst getName]] || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  lassign [$output getAvgXY] found driver_x driver_y
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1 mouth_x
    set driver_inside [inside $channel $driver_x $driver_y]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {[inside $channel $x $y] != $driver_inside} {
          lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {[llength $pins] > 0} {
      set into [expr {$mouth_x == $x1 ? -1 : 1}]
      set side [expr {$driver_inside ? -$into : $into}]
      set x [expr {double($mouth_x + $side * round($mouth_inset * $dbu)) / $dbu}]
      set name "[$inst getName]_mouth_$index"
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      set loads [lmap pin $pins {$block findInst [file dirname $pin]}]
      foreach load $loads {
        set kept($load) [$load isDoNotTouch]
        $load setDoNotTouch 0
      }
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -buffer_name $name -net_name "${name}_net"]
      foreach load $loads {
        $load setDoNotTouch $kept($load)
      }
      $net setDoNotTouch $held
      if {[catch {get_full_name $buffer} buffer_name]} {
        set buffer_name [$buffer getName]
      }
      set buffer [$block findInst $buffer_name]
      set new_net [[lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
      $buffer setDoNotTouch 1
      $new_net setDoNotTouch 1
      incr mouths
    }
    incr index
  }
}
utl::info FLW 943 "$mouths channel mouth buffers added on the reset and scan enable trees after legalization."
