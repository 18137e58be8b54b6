# Scan chains ordered again by clock leaf, once the tree is built

# A link from a flop to one in another leaf has only the tree's upper part in common, and the
# derates on the rest cost it a hold buffer more often than not, where a link inside one leaf
# needs none. Each run of directly linked flops therefore keeps its first and last flop and
# visits its others leaf by leaf. The top takes the leaves by nearest neighbour. The bank takes
# them in the order of the tree, so that most links between leaves join two clock gates on one
# buffer, which lose only the gates' own delay to the derates.
proc scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [scan_flop [$iterm getInst]]} {
      if {$next ne ""} {
        error "scan order: [$net getName] drives two scan inputs"
      }
      set next [$iterm getInst]
    }
  }
  return $next
}

proc scan_predecessor {inst} {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN" || ![scan_flop [$driver getInst]]} {
    return ""
  }
  return [$driver getInst]
}

proc scan_place {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest of the candidates to a point, as {index distance}
proc scan_nearest {x y places} {
  set best -1
  set best_distance 0
  set index 0
  foreach place $places {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

proc scan_order_run {run} {
  set first [lindex $run 0]
  set last [lindex $run end]
  set inner [lrange $run 1 end-1]

  # Leaves of the inner flops, with their centres
  set leaves {}
  foreach inst $inner {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaf_names [dict keys $leaves]
  set centres {}
  foreach name $leaf_names {
    set xs 0
    set ys 0
    set members [dict get $leaves $name]
    foreach inst $members {
      lassign [scan_place $inst] x y
      incr xs $x
      incr ys $y
    }
    lappend centres [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]
  }

  # The first flop's own leaf comes first, then the nearest leaf to the last flop placed.
  set order [list $first]
  lassign [scan_place $first] x y
  set current_leaf [[[$first findITerm CLK] getNet] getName]
  while {[llength $leaf_names]} {
    set index [lsearch -exact $leaf_names $current_leaf]
    if {$index < 0} {
      lassign [scan_nearest $x $y $centres] index
    }
    set members [dict get $leaves [lindex $leaf_names $index]]
    set leaf_names [lreplace $leaf_names $index $index]
    set centres [lreplace $centres $index $index]
    set places [lmap inst $members {scan_place $inst}]
    while {[llength $members]} {
      lassign [scan_nearest $x $y $places] pick
      set inst [lindex $members $pick]
      lappend order $inst
      lassign [lindex $places $pick] x y
      set members [lreplace $members $pick $pick]
      set places [lreplace $places $pick $pick]
    }
    set current_leaf ""
  }
  lappend order $last
  scan_relink $order
  return $order
}

proc scan_relink {order} {
  for {set index 1} {$index < [llength $order]} {incr index} {
    set net [[[lindex $order $index-1] findITerm QN] getNet]
    set si [[lindex $order $index] findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
    }
  }
}

# Clock tree above a leaf, from the root buffer down to the leaf net itself
proc scan_tree_path {net} {
  set key [$net getName]
  if {[info exists ::scan_tree_paths($key)]} {
    return $::scan_tree_paths($key)
  }
  set path [list $key]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set path [linsert $path 0 [$inst getName]]
    set net [$input getNet]
  }
  set ::scan_tree_paths($key) $path
  return $path
}

# Flops below one node of the tree, as {inst path x y}, visited branch by branch. The branch
# that holds the run's first flop goes first and the one that holds its last flop goes last;
# the others follow by nearest centre.
proc scan_visit {members level start finish} {
  set branches {}
  foreach member $members {
    dict lappend branches [lindex $member 1 $level] $member
  }

  # One leaf
  if {[llength [lsort -unique [lmap member $members {lindex $member 1 end}]]] == 1} {
    set places [lmap member $members {lrange $member 2 3}]
    while {[llength $members]} {
      lassign [scan_nearest $::scan_x $::scan_y $places] pick
      lappend ::scan_sequence [lindex $members $pick 0]
      lassign [lindex $places $pick] ::scan_x ::scan_y
      set members [lreplace $members $pick $pick]
      set places [lreplace $places $pick $pick]
    }
    return
  }
  if {[dict size $branches] == 1} {
    scan_visit $members [expr {$level + 1}] $start $finish
    return
  }

  set centres {}
  dict for {name group} $branches {
    set xs [lmap member $group {lindex $member 2}]
    set ys [lmap member $group {lindex $member 3}]
    dict set centres $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set head [lindex $start $level]
  set tail [lindex $finish $level]
  set names [dict keys $branches]

  # Leaves on one buffer go from the latest clock to the earliest, so that each link between
  # them gains the skew.
  set leaves 1
  set arrivals {}
  dict for {name group} $branches {
    set leaf [lsort -unique [lmap member $group {lindex $member 1 end}]]
    if {[llength $leaf] > 1} {
      set leaves 0
      break
    }
    lappend arrivals [list $name $::scan_arrivals([lindex $leaf 0])]
  }
  if {$leaves} {
    set names [lmap pair [lsort -real -decreasing -index 1 $arrivals] {lindex $pair 0}]
  }

  while {[llength $names]} {
    if {$head in $names && ($head ne $tail || [llength $names] == 1)} {
      set pick $head
    } elseif {$leaves} {
      set pick [lindex [lsearch -all -inline -exact -not $names $tail] 0]
      if {$pick eq ""} {
        set pick $tail
      }
    } else {
      set candidates [expr {[llength $names] > 1 ? [lsearch -all -inline -exact -not $names $tail] : $names}]
      lassign [scan_nearest $::scan_x $::scan_y [lmap name $candidates {dict get $centres $name}]] index
      set pick [lindex $candidates $index]
    }
    set names [lsearch -all -inline -exact -not $names $pick]
    scan_visit [dict get $branches $pick] [expr {$level + 1}] [expr {$pick eq $head ? $start : ""}] \
      [expr {$pick eq $tail ? $finish : ""}]
    set head ""
  }
}

# Clock arrival at each leaf, midway between early and late, at one of its flops
proc scan_leaf_arrivals {scene} {
  set clocks [all_clocks]
  set ideal [lmap clock $clocks {expr {![get_property $clock is_propagated]}}]
  set_propagated_clock $clocks
  estimate_parasitics -placement
  array unset ::scan_arrivals
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![scan_flop $inst]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set net [[$iterm getNet] getName]
    if {[info exists ::scan_arrivals($net)]} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    with_output_to_variable text {report_arrival {*}$options -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "scan order: no clock arrival at [get_full_name $pin]"
    }
    set ::scan_arrivals($net) [expr {($early + $late) / 2}]
  }
  foreach clock $clocks flag $ideal {
    if {$flag} {
      unset_propagated_clock $clock
    }
  }
}

proc scan_tree_order_run {run} {
  set first [lindex $run 0]
  set last [lindex $run end]
  set members {}
  foreach inst [lrange $run 1 end-1] {
    lappend members [list $inst [scan_tree_path [[$inst findITerm CLK] getNet]] {*}[scan_place $inst]]
  }
  set ::scan_sequence [list $first]
  lassign [scan_place $first] ::scan_x ::scan_y
  scan_visit $members 0 [scan_tree_path [[$first findITerm CLK] getNet]] \
    [scan_tree_path [[$last findITerm CLK] getNet]]
  set order [concat $::scan_sequence [list $last]]
  scan_relink $order
  return $order
}

proc scan_links {order} {
  set same 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[[[lindex $order $index] findITerm CLK] getNet] eq [[[lindex $order $index-1] findITerm CLK] getNet]} {
      incr same
    }
  }
  return $same
}

proc scan_order_by_leaf {} {
  scan_order_runs scan_order_run
}

proc scan_order_by_tree {{scene ""}} {
  scan_leaf_arrivals $scene
  scan_order_runs scan_tree_order_run
}

proc scan_order_runs {order_run} {
  set block [ord::get_db_block]
  set runs 0
  set flops 0
  set before 0
  set after 0
  foreach inst [$block getInsts] {
    if {![scan_flop $inst] || [scan_predecessor $inst] ne ""} {
      continue
    }
    set run [list $inst]
    while {[set next [scan_successor [lindex $run end]]] ne ""} {
      if {[llength $run] > 100000} {
        error "scan order: the chain from [$inst getName] does not end"
      }
      lappend run $next
    }
    incr flops [llength $run]
    if {[llength $run] < 4} {
      continue
    }
    incr before [scan_links $run]
    set order [$order_run $run]
    if {[llength $order] != [llength $run] || [llength [lsort -unique $order]] != [llength $run]} {
      error "scan order: the run from [$inst getName] lost flops"
    }
    incr after [scan_links $order]
    incr runs
  }
  puts "scan order: $runs runs of $flops flops, links within a leaf from $before to $after"
}
