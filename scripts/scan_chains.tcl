# Scan chains as routed

source [file join [file dirname [info script]] .. flow setup.tcl]

set chain_file $results/handoff/${design}_chains.txt
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
}
set checked_db [read_checked_db $results/final/$design.odb]
puts "scan chains: tracing $checked_db"
set block [current_block]

# Kind of a cell on a scan, clock or enable path
# Buffers, inverters and latches pass a scan path, and buffers, inverters and
# clock gates a clock or enable path. Any other cell ends the path, since its
# function is not known here.
proc cell_kind {master} {
  set name [$master getName]
  if {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  } elseif {[regexp {^(BUF|CKBUF|HB)} $name]} {
    return buffer
  } elseif {[regexp {^(DHL|DLL)} $name]} {
    return latch
  } elseif {[regexp {^ICG} $name]} {
    return gate
  } elseif {[regexp {^SDF[HL]} $name]} {
    return flop
  }
  return other
}

proc single_output {inst} {
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs] != 1} {
    error "[$inst getName] ([[$inst getMaster] getName]) has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return ""
}

# Port, nearest clock gate and inversions above a clock or enable pin
# The gate is the port itself for a pin that no clock gate drives.
array set source_memo {}
proc pin_source {iterm} {
  global source_memo
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open"
  }
  set start [$net getName]
  if {[info exists source_memo($start)]} {
    return $source_memo($start)
  }
  set gate ""
  set inversions 0
  for {set depth 0} {$depth < 128} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$driver eq ""} {
      error "net [$net getName] above [[$iterm getInst] getName] has no driver"
    }
    if {$kind eq "port"} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
      set result [list [$driver getName] $gate $inversions]
      set source_memo($start) $result
      return $result
    }
    set inst [$driver getInst]
    switch [cell_kind [$inst getMaster]] {
      inverter {
        incr inversions
        set next [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
      }
      buffer {
        set next [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
      }
      gate {
        if {$gate eq ""} {
          set gate [$inst getName]
        }
        set next [$inst findITerm CLK]
      }
      default {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is driven through [$inst getName] ([[$inst getMaster] getName])"
      }
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/[[$next getMTerm] getName] is open"
    }
  }
  error "no port found above [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Read the chain file of a hardened block
# Returns a dict: design, scan_enable, and chains keyed by scan-in pin, each
# with its scan-out pin, clock, edge, output inversion and element rows. Flop
# rows carry their gate from the group rows.
proc read_block_chains {path} {
  set handle [open [require_file $path]]
  set data [dict create chains [dict create]]
  set chain ""
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
      design {
        dict set data design [lindex $fields 1]
      }
      scan_enable {
        dict set data scan_enable [lrange $fields 1 end]
      }
      chains {
        dict set data count [lindex $fields 1]
      }
      chain {
        set chain [dict create {*}[lrange $fields 2 end] groups {} rows {}]
      }
      group {
        dict lappend chain groups [lrange $fields 1 3]
      }
      flop - buffer - inverter - latch - pin {
        dict lappend chain rows $fields
      }
      end {
        dict set data chains [dict get $chain scan_in] $chain
        set chain ""
      }
      default {
        error "$path: unreadable line: $line"
      }
    }
  }
  close $handle
  foreach key {design scan_enable} {
    if {![dict exists $data $key]} {
      error "$path has no $key line"
    }
  }
  return $data
}

# Chain files of the hardened blocks placed here
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  foreach path $::env(SCAN_BLOCK_CHAINS) {
    set data [read_block_chains $path]
    dict set block_chains [dict get $data design] $data
    puts "scan chains: [dict size [dict get $data chains]] chains of [dict get $data design] from $path"
  }
}
foreach name $hardened_blocks {
  if {![dict exists $block_chains $name]} {
    error "no chain file given for the hardened block $name"
  }
}

# Scan loads reached from a net through buffers and inverters
# Returns a list of {kind object inversions cells}, where kind is flop, block
# or port, and cells holds {kind name master} of every buffer, inverter and
# latch passed. A scan flop's output also feeds its function, which may reach
# an output port, so only the scan_out ports end a chain.
proc scan_loads {net inversions cells} {
  global block_chains
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port $bterm $inversions $cells]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[dict exists $block_chains [$master getName] chains $pin]} {
        lappend found [list block $iterm $inversions $cells]
      }
      continue
    }
    set kind [cell_kind $master]
    set step [list $kind [$inst getName] [$master getName]]
    if {$kind eq "flop" && $pin eq "SI"} {
      lappend found [list flop $inst $inversions $cells]
    } elseif {$kind in {buffer inverter} || ($kind eq "latch" && $pin eq "D")} {
      set output [[single_output $inst] getNet]
      if {$output ne "NULL"} {
        set parity [expr {$kind eq "inverter" ? 1 - $inversions : $inversions}]
        lappend found {*}[scan_loads $output $parity [concat $cells [list $step]]]
      }
    }
  }
  return $found
}

# Collect the scan flops of this level
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] eq "flop"} {
    dict set scan_flops [$inst getName] ""
  }
}
puts "scan chains: [dict size $scan_flops] scan flops in $design"

# Trace each chain from its scan-in port
# Rows are {flop name cell inversions gate clock edge enable} and
# {buffer|inverter|latch|pin name cell-or-empty}. Inversions count from the
# scan-in port to the flop's SI pin, so a flop holds the port's bit inverted
# when the count is odd.
set chains {}
set block_uses [dict create]
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $ports] == 0} {
  error "$design has no scan_in port"
}
foreach port $ports {
  regexp {\[(\d+)\]} $port -> index
  set net [[$block findBTerm $port] getNet]
  set rows {}
  set inversions 0
  set scan_out ""
  while {$scan_out eq ""} {
    set previous [expr {[llength $rows] ? [lindex $rows end 1] : $port}]
    if {$net eq "NULL"} {
      error "chain from $port is open after $previous"
    }
    set loads [scan_loads $net $inversions {}]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {[lindex $load 1] getName}]
      error "chain from $port has [llength $loads] scan loads after $previous: $names"
    }
    lassign [lindex $loads 0] kind object inversions cells
    foreach cell $cells {
      lappend rows $cell
    }
    switch $kind {
      port {
        set scan_out [$object getName]
      }
      flop {
        set name [$object getName]
        if {[dict get $scan_flops $name] ne ""} {
          error "$name stands in chains [dict get $scan_flops $name] and $index"
        }
        dict set scan_flops $name $index
        set master [$object getMaster]
        lassign [pin_source [$object findITerm CLK]] clock gate clock_inversions
        set edge [expr {([string match SDFH* [$master getName]] + $clock_inversions) % 2 ? "rising" : "falling"}]
        lassign [pin_source [$object findITerm SE]] enable - enable_inversions
        set enable "$enable [expr {$enable_inversions % 2 ? "low" : "high"}]"
        lappend rows [list flop $name [$master getName] $inversions $gate $clock $edge $enable]
        set output [$object findITerm QN]
        if {$output eq "NULL"} {
          error "$name has no QN pin"
        }
        set inversions [expr {1 - $inversions}]
        set net [$output getNet]
      }
      block {
        set inst [$object getInst]
        set prefix "[$inst getName]/"
        set inner [dict get $block_chains [[$inst getMaster] getName]]
        set chain [dict get $inner chains [[$object getMTerm] getName]]
        set use "[$inst getName] [dict get $chain scan_in]"
        if {[dict exists $block_uses $use]} {
          error "chains from [dict get $block_uses $use] and $port both enter $use"
        }
        dict set block_uses $use $port
        set clock_pin [$inst findITerm [dict get $chain clock]]
        if {$clock_pin eq "NULL"} {
          error "[$inst getName] has no clock pin [dict get $chain clock]"
        }
        lassign [pin_source $clock_pin] clock - clock_inversions
        set edge [dict get $chain edge]
        if {$clock_inversions % 2} {
          set edge [dict get {rising falling falling rising} $edge]
        }
        lassign [dict get $inner scan_enable] inner_enable inner_level
        lassign [pin_source [$inst findITerm $inner_enable]] enable - enable_inversions
        if {$enable_inversions % 2} {
          set inner_level [dict get {high low low high} $inner_level]
        }
        set gates {}
        foreach group [dict get $chain groups] {
          lassign $group gate first last
          for {set member $first} {$member <= $last} {incr member} {
            lappend gates $prefix$gate
          }
        }
        set member 0
        lappend rows [list pin $prefix[dict get $chain scan_in] ""]
        foreach row [dict get $chain rows] {
          if {[lindex $row 0] eq "flop"} {
            lassign $row - - name cell parity
            lappend rows [list flop $prefix$name $cell [expr {($inversions + $parity) % 2}] [lindex $gates $member] \
              $clock $edge "$enable $inner_level"]
            incr member
          } elseif {[lindex $row 0] eq "pin"} {
            lappend rows [list pin $prefix[lindex $row 1] ""]
          } else {
            lappend rows [list [lindex $row 0] $prefix[lindex $row 1] [lindex $row 2]]
          }
        }
        if {$member != [llength $gates]} {
          error "[dict get $inner design] chain from [dict get $chain scan_in] has $member flops and [llength $gates] in its groups"
        }
        lappend rows [list pin $prefix[dict get $chain scan_out] ""]
        set inversions [expr {($inversions + [dict get $chain output]) % 2}]
        set net [[$inst findITerm [dict get $chain scan_out]] getNet]
      }
    }
  }
  set flops [lmap row $rows {expr {[lindex $row 0] eq "flop" ? $row : [continue]}}]
  puts "scan chains: $port to $scan_out, [llength $flops] flops"
  lappend chains [list $index $port $scan_out $inversions $rows]
}

# Check that every scan flop stands in a chain
set unlinked [lmap {name chain} $scan_flops {expr {$chain eq "" ? $name : [continue]}}]
if {[llength $unlinked] > 0} {
  error "[llength $unlinked] scan flops stand in no chain, first [lindex $unlinked 0]"
}

# Check that every chain of each hardened block is entered once
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $block_chains $name]} {
    continue
  }
  foreach pin [dict keys [dict get $block_chains $name chains]] {
    if {![dict exists $block_uses "[$inst getName] $pin"]} {
      error "no chain of $design enters [$inst getName] $pin"
    }
  }
}

# Join a chain's values of one field, in order of first appearance
proc distinct {flops field} {
  set values {}
  foreach flop $flops {
    set value [lindex $flop $field]
    if {$value ni $values} {
      lappend values $value
    }
  }
  return $values
}

# Write the chain file
# A chain that mixes clocks, edges or enables lists them all in its header,
# which the scan shift bench then refuses.
file mkdir [file dirname $chain_file]
set handle [open $chain_file.tmp w]
set sources [list [file tail $checked_db]]
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  lappend sources {*}[lmap path $::env(SCAN_BLOCK_CHAINS) {file tail $path}]
}
puts $handle "# Scan chains of $design as routed, generated by scripts/scan_chains.tcl from [join $sources { and }]"
puts $handle "design $design"
set enables {}
foreach chain $chains {
  foreach flop [lmap row [lindex $chain 4] {expr {[lindex $row 0] eq "flop" ? $row : [continue]}}] {
    if {[lindex $flop 7] ni $enables} {
      lappend enables [lindex $flop 7]
    }
  }
}
if {[llength $enables] != 1} {
  error "the scan flops of $design take their scan enable from [join $enables {, }]"
}
puts $handle "scan_enable [lindex $enables 0]"
puts $handle "chains [llength $chains]"
set total 0
foreach chain $chains {
  lassign $chain index port scan_out inversions rows
  set flops [lmap row $rows {expr {[lindex $row 0] eq "flop" ? $row : [continue]}}]
  set groups {}
  set position 0
  foreach flop $flops {
    set gate [lindex $flop 4]
    if {[llength $groups] > 0 && [lindex $groups end 0] eq $gate} {
      lset groups end 2 $position
    } else {
      lappend groups [list $gate $position $position]
    }
    incr position
  }
  set gate_count [llength [distinct $flops 4]]
  puts $handle [format "chain %s scan_in %s scan_out %s clock %s edge %s length %d gates %d output %d" \
    chain$index $port $scan_out [join [distinct $flops 5] ,] [join [distinct $flops 6] ,] [llength $flops] \
    $gate_count $inversions]
  foreach group $groups {
    lassign $group gate first last
    puts $handle "group $gate $first $last [expr {$last - $first + 1}]"
  }
  set position 0
  foreach row $rows {
    if {[lindex $row 0] eq "flop"} {
      puts $handle "flop $position [lindex $row 1] [lindex $row 2] [lindex $row 3]"
      incr position
    } else {
      puts $handle [string trimright [join [lrange $row 0 2] " "]]
    }
  }
  puts $handle "end chain$index"
  incr total [llength $flops]
  set cells [llength [lmap row $rows {expr {[lindex $row 0] in {buffer inverter} ? $row : [continue]}}]]
  set latches [llength [lmap row $rows {expr {[lindex $row 0] eq "latch" ? $row : [continue]}}]]
  puts [format "scan chains: chain%s %s to %s on %s %s, %d flops, %d clock gates in %d groups, %d buffers and inverters, %d latches, output %s" \
    $index $port $scan_out [join [distinct $flops 5] ,] [join [distinct $flops 6] ,] [llength $flops] $gate_count [llength $groups] \
    $cells $latches [expr {$inversions ? "inverted" : "true"}]]
}
close $handle
file rename -force $chain_file.tmp $chain_file
puts "scan chains: [llength $chains] chains, $total flops, written to $chain_file"
