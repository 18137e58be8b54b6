# Setup endpoints of a level below a slack, grouped by where their worst path starts and ends

proc fail {message} {
  puts "setup: FAIL $message"
  exit 1
}

foreach name {SETUP_LIBS SETUP_DB SETUP_SPEF SETUP_SDC SETUP_OUT SETUP_SLACK_PS SETUP_MEMORY_CELL} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "setting $name is empty"
  }
}
foreach file [concat $::env(SETUP_LIBS) [list $::env(SETUP_DB) $::env(SETUP_SPEF) $::env(SETUP_SDC)]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
set bank_cell [expr {[info exists ::env(SETUP_BANK_CELL)] ? $::env(SETUP_BANK_CELL) : ""}]

# Slow corner, sign-off's constraints against the built tree, extracted wires
foreach library $::env(SETUP_LIBS) {
  read_liberty $library
}
read_db $::env(SETUP_DB)
set ::clock_tree_built 1
read_sdc $::env(SETUP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SETUP_SPEF)
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

# A pin's class: a port, a memory or bank pin, or a register by its module
proc module_of {name} {
  set path [split $name /]
  if {[llength $path] == 1} {
    return port
  }
  set inst [join [lrange $path 0 end-1] /]
  set cell [get_cells -quiet $inst]
  if {$cell ne ""} {
    set ref [get_property $cell ref_name]
    if {$ref eq $::env(SETUP_MEMORY_CELL)} {
      return memory
    }
    if {$ref eq $::bank_cell} {
      return bank
    }
  }
  set module [regsub -all {\[[0-9]+\]} $inst ""]
  if {[regexp {^(.*)\.[^.]*$} $module -> parent]} {
    return $parent
  }
  return top
}

# Times in the constraints' unit, ps
set slack_max $::env(SETUP_SLACK_PS)
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $slack_max -unique_paths_to_endpoint]
set rows {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[module_of $start] -> [module_of $end]"
  set slack [get_property $path slack]
  if {![dict exists $rows $key]} {
    dict set rows $key [list 0 $slack $start $end]
  }
  lassign [dict get $rows $key] count worst worst_start worst_end
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $end
  }
  dict set rows $key [list [incr count] $worst $worst_start $worst_end]
}

set report [open $::env(SETUP_OUT) w]
puts $report "# endpoints below [format %.1f $::env(SETUP_SLACK_PS)] ps of setup slack, by class of their worst path"
puts $report "# class | endpoints | worst ps | worst path"
foreach key [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::rows $a] 1] < [lindex [dict get $::rows $b] 1] ? -1 : 1}}}} [dict keys $rows]] {
  lassign [dict get $rows $key] count worst start end
  puts $report [format "%s | %d | %.1f | %s to %s" $key $count $worst $start $end]
}
puts $report "total [llength $paths]"
close $report
puts "setup: [llength $paths] endpoints in [dict size $rows] classes"
