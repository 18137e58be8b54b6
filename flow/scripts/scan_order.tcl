# Scan chains ordered again by clock leaf, once the tree is built

# A link from a flop to one in another leaf has only the tree's upper part in common, and the
# derates on the rest cost it a hold buffer more often than not, where a link inside one leaf
# needs none. Each run of directly linked flops therefore keeps its first and last flop and
# visits its others leaf by leaf, the leaves and the flops within each by nearest neighbour.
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

  # Relink the inner scan inputs
  for {set index 1} {$index < [llength $order] - 1} {incr index} {
    set inst [lindex $order $index]
    set net [[[lindex $order $index-1] findITerm QN] getNet]
    set si [$inst findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
    }
  }
  set link [[[lindex $order end-1] findITerm QN] getNet]
  set si [$last findITerm SI]
  if {[$si getNet] ne $link} {
    $si disconnect
    $si connect $link
  }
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
    set order [scan_order_run $run]
    if {[llength $order] != [llength $run] || [llength [lsort -unique $order]] != [llength $run]} {
      error "scan order: the run from [$inst getName] lost flops"
    }
    incr after [scan_links $order]
    incr runs
  }
  puts "scan order: $runs runs of $flops flops, links within a leaf from $before to $after"
}
