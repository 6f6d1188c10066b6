# Hold cell classes

source [file join [file dirname [info script]] .. flow setup.tcl]

set checked_db [read_checked_db $results/final/$design.odb]
puts "reading hold cells of $checked_db"
set block [current_block]

# Hold cells are the ones that hold repair named
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk back through hold cells to the real driver
proc source_of {inst} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [[single_input $inst] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_hold [$driver getInst]]} {
      return $driver
    }
    set inst [$driver getInst]
  }
  error "hold chain longer than 256 cells at [$inst getName]"
}

# Walk forward through hold cells to the real loads
proc loads_of {inst} {
  set loads {}
  set net [[single_output $inst] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_hold [$iterm getInst]]} {
      lappend loads {*}[loads_of [$iterm getInst]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# Clock gate or port that a register's clock comes from, and its leaf net
proc clock_branch {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return [list none none]
  }
  set leaf [$clock_pin getNet]
  set net $leaf
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list [$leaf getName] undriven]
    }
    if {[string match *dbBTerm* $driver]} {
      return [list [$leaf getName] [$driver getName]]
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      return [list [$leaf getName] [$gate getName]]
    }
    set net [[single_input $gate] getNet]
  }
  return [list [$leaf getName] deep]
}

# Class of one repaired connection
proc connection_class {source load} {
  if {[string match *dbBTerm* $load] || [string match *dbBTerm* $source]} {
    return ports
  }
  set load_inst [$load getInst]
  set pin [[$load getMTerm] getName]
  if {[[$load_inst getMaster] isBlock]} {
    return "memory pins"
  }
  if {$pin eq "SI" && $source ne "" && [[[$source getInst] getMaster] isBlock] == 0
      && [[$source getInst] findITerm SI] ne "NULL"} {
    lassign [clock_branch [$source getInst]] source_leaf source_gate
    lassign [clock_branch $load_inst] load_leaf load_gate
    if {$source_leaf eq $load_leaf} {
      return "scan link inside one leaf"
    }
    if {$source_gate eq $load_gate} {
      return "scan link across leaves of one branch"
    }
    return "scan link across gated branches"
  }
  if {$pin eq "SI"} {
    return "scan link from other logic"
  }
  if {$source ne "" && [[[$source getInst] getMaster] isBlock]} {
    return "memory outputs"
  }
  if {[string match ICG* [[$load_inst getMaster] getName]]} {
    return "clock gate enables"
  }
  if {[$load_inst findITerm CLK] ne "NULL"} {
    set kind "register data"
  } else {
    set kind "logic"
  }
  if {$source eq "" || [[$source getInst] findITerm CLK] eq "NULL"} {
    return "$kind from logic"
  }
  lassign [clock_branch [$source getInst]] source_leaf source_gate
  if {[$load_inst findITerm CLK] ne "NULL"} {
    lassign [clock_branch $load_inst] load_leaf load_gate
    if {$source_gate ne $load_gate} {
      return "$kind across gated branches"
    }
  }
  return "$kind from a register"
}

# Count cells and repaired connections by class
# A cell that serves several classes counts once, under its first load's.
set cells [dict create]
set links [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set source [source_of $inst]
  set loads [loads_of $inst]
  set first ""
  foreach load $loads {
    set class [connection_class $source $load]
    if {$first eq ""} {
      set first $class
    }
    dict set links $class "$source/$load" 1
    if {[info exists ::env(HOLD_EXAMPLES)]} {
      set from [expr {$source eq "" ? "-" : [string match *dbBTerm* $source] ? [$source getName]
                      : "[[$source getInst] getName]/[[$source getMTerm] getName]"}]
      set to [expr {[string match *dbBTerm* $load] ? [$load getName]
                    : "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
      puts "example: $class: $from -> $to"
    }
  }
  if {$first eq ""} {
    set first unloaded
  }
  dict incr cells $first
}

# Scan links with and without hold cells, by class
set all_links [dict create]
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  set driver [driver_of [$scan_in getNet]]
  if {$driver ne "" && ![string match *dbBTerm* $driver] && [is_hold [$driver getInst]]} {
    set driver [source_of [$driver getInst]]
  }
  if {$driver eq ""} {
    continue
  }
  dict incr all_links [connection_class $driver $scan_in]
}

puts [format "%-40s %8s %8s %10s" class cells repaired "scan links"]
set classes [lsort -unique [concat [dict keys $cells] [dict keys $all_links]]]
foreach class $classes {
  set count [expr {[dict exists $cells $class] ? [dict get $cells $class] : 0}]
  set repaired [expr {[dict exists $links $class] ? [dict size [dict get $links $class]] : 0}]
  set scan [expr {[dict exists $all_links $class] ? [dict get $all_links $class] : "-"}]
  puts [format "%-40s %8d %8d %10s" $class $count $repaired $scan]
}
puts [format "%-40s %8d" "hold cells" $total]
