# SLEW MISSES MENDED AT THEIR DRIVERS
# The design repair of the router's own buffers some thousand nets beyond those
# that miss a bar (runs/cell_growth.rst). Where only a few nets miss, as on the
# global routes and in the ECO, each missing net gets a stronger driver of the
# same function instead, one size at a time. The design repair then runs only
# if misses are left.

# Pins over their slew limit, from the timer's own check
proc slew_miss_pins {} {
  set pins {}
  set text [sta::capture_report_check_types_max_slew_violators]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc sta::capture_report_check_types_max_slew_violators {} {
  close [file tempfile file slew_misses.rpt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

# The next size up of a cell, sg13g2_FUNCTION_DRIVE, that may be used
proc next_size {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+(?:_[a-z0-9]+)*?)_([0-9]+)$} [$master getName] -> base drive]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${base}_(\[0-9\]+)\$" [$other getName] -> size] && $size > $drive && $size < $best_drive
          && ![sta::is_dont_use_cell [$other getName]]} {
        set best $other
        set best_drive $size
      }
    }
  }
  return $best
}

proc sta::is_dont_use_cell {name} {
  foreach pattern [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Whether a horizontal or vertical segment crosses a macro
proc segment_clear {macros x0 y0 x1 y1} {
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set bottom [expr {min($y0, $y1)}]
  set top [expr {max($y0, $y1)}]
  foreach box $macros {
    if {$right >= [$box xMin] && $left <= [$box xMax] && $top >= [$box yMin] && $bottom <= [$box yMax]} {
      return 0
    }
  }
  return 1
}

# A point part of the way along a Manhattan path from one place to another,
# across first or up first, that lies on no macro; empty if none does. An order
# whose whole path passes no macro is taken first: in run 66 a repeater placed
# halfway across a bank channel left its load below the macro, and the wire from
# it went 1.5 mm round and read 1.12 ns at the load.
proc path_point {block from_x from_y to_x to_y} {
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? [$inst getBBox] : [continue]}}]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set orders {}
  foreach across_first {1 0} {
    set corner_x [expr {$across_first ? $to_x : $from_x}]
    set corner_y [expr {$across_first ? $from_y : $to_y}]
    if {[segment_clear $macros $from_x $from_y $corner_x $corner_y] && [segment_clear $macros $corner_x $corner_y $to_x $to_y]} {
      lappend orders $across_first
    }
  }
  if {[llength $orders] == 0} {
    set orders {1 0}
  }
  foreach fraction {0.5 0.4 0.6 0.3 0.7} {
    foreach across_first $orders {
      set step [expr {$fraction * $length}]
      set first [expr {$across_first ? abs($to_x - $from_x) : abs($to_y - $from_y)}]
      if {$across_first} {
        set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * min($step, $first)}]
        set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * max(0.0, $step - $first)}]
      } else {
        set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * min($step, $first)}]
        set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * max(0.0, $step - $first)}]
      }
      if {[segment_clear $macros $x $y $x $y]} {
        return [list $x $y]
      }
    }
  }
  return {}
}

# Nets that miss with a driver of the largest size: the loads nearer to the
# farthest load than to the driver move behind a new buffer of the largest size
# halfway along the way from the driver to their centre, so that the far group
# gets a wire of its own and the buffer's input a short one. Placed at the far
# centre, a buffer for one far load of a reset tree net kept the whole wire ahead
# of it and read 0.896 ns at its input (run 58); halfway in a straight line, one
# landed on a macro and was moved away from its net (run 61). In run 42 the
# far half by distance alone put a clock leaf 360 um back behind a buffer among
# loads on the other side of the driver, 0.2 ns after every other register. A
# clock net stays a clock net, and a net of the reset or scan enable trees keeps
# its cells from the repairs. Only nets whose driver's master matches the pattern
# given, if any, and of the signal type given, if any, are split. Returns the
# number of buffers put in.
proc split_slow_nets {{drivers {}} {type {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set nets [dict create]
  foreach name [slew_miss_pins] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  set added 0
  dict for {name net} $nets {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] < 2 || [next_size [[$driver getInst] getMaster]] ne ""} {
      continue
    }
    if {$drivers ne {} && ![regexp $drivers [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {$type ne {} && [$net getSigType] ne $type} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set ranked {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    set ranked [lsort -integer -decreasing -index 0 $ranked]
    lassign [lindex $ranked 0] reach farthest far_x far_y
    set far {}
    foreach item $ranked {
      lassign $item reach iterm x y
      if {abs($x - $far_x) + abs($y - $far_y) < $reach} {
        lappend far $item
      }
    }
    # A clock net whose loads all lie far keeps them together behind the new buffer, so
    # that no load stays on the long wire: in run 70 one of two level-3 buffers left
    # behind on a 736 um tree net read 0.217 ns.
    if {[llength $far] == [llength $ranked] && [$net getSigType] ne "CLOCK"} {
      set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
    }
    set cx 0
    set cy 0
    foreach item $far {
      incr cx [lindex $item 2]
      incr cy [lindex $item 3]
    }
    set place [path_point $block $dx $dy [expr {double($cx) / [llength $far]}] [expr {double($cy) / [llength $far]}]]
    if {$place eq {}} {
      set place [list [expr {double($cx) / [llength $far]}] [expr {double($cy) / [llength $far]}]]
    }
    set cx [expr {[lindex $place 0] / $dbu}]
    set cy [expr {[lindex $place 1] / $dbu}]
    set pins [lmap item $far {set iterm [lindex $item 1]; format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set held [lmap item $far {set inst [[lindex $item 1] getInst]; expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
    foreach inst $held {
      $inst setDoNotTouch 0
    }
    set inst [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $cx $cy] \
      -buffer_name slew_repeater -net_name slew_repeater]
    foreach inst_held $held {
      $inst_held setDoNotTouch 1
    }
    $net setDoNotTouch $kept
    if {[catch {get_full_name $inst} inst_name]} {
      set inst_name [$inst getName]
    }
    set inst [$block findInst $inst_name]
    set new_net [[$inst findITerm X] getNet]
    $new_net setSigType [$net getSigType]
    if {$kept} {
      $new_net setDoNotTouch 1
      $inst setDoNotTouch 1
    }
    utl::info FLW 965 "Net $name: [llength $far] of [llength $loads] loads behind [$inst getName] at [format {%.0f %.0f} $cx $cy] um."
    incr added
  }
  return $added
}

# Sizes up the drivers of the nets that miss; returns the misses left
proc repair_slew_at_drivers {rounds estimate} {
  set block [ord::get_db_block]
  set resized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins [slew_miss_pins]
    if {[llength $pins] == 0} {
      break
    }
    if {$round == 0} {
      utl::info FLW 964 "Over their slew limit: [join [lrange $pins 0 19] {, }]"
    }
    set drivers [dict create]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      set bigger [next_size [$inst getMaster]]
      if {$bigger eq ""} {
        continue
      }
      # The reset and scan enable trees are kept from the repairs; their cells
      # are sized here all the same, and kept again.
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $bigger
      $inst setDoNotTouch $kept
      incr changed
    }
    incr resized $changed
    if {$changed == 0} {
      break
    }
    eval $estimate
  }
  set left_pins [slew_miss_pins]
  set left [llength $left_pins]
  if {$left > 0} {
    utl::info FLW 964 "Still over their slew limit: [join [lrange $left_pins 0 19] {, }]"
  }
  utl::info FLW 963 "Slew misses mended at their drivers: $resized cells sized up, $left pins still over."
  return $left
}
