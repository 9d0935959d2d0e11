proc fail {message} {
  puts "UNUSED_PORTS FAIL $message"
  exit 1
}

proc open_database {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    fail "no block read from $path"
  }
  return [[$db getChip] getBlock]
}

proc is_supply {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

# The constant on a net, past buffers and inverters back to a tie cell, or "" if it carries none.
proc constant_of {net} {
  set invert 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIEHI* [$master getName]]} {
      return [expr {1 ^ $invert}]
    } elseif {[string match TIELO* [$master getName]]} {
      return $invert
    } elseif {[regexp {^(BUF|HB[1-4])} [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match INV* [$master getName]]} {
      set invert [expr {!$invert}]
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# TOP
set top [open_database $::env(UNUSED_PORTS_ODB)]

# A case may change the top in memory before its pins are read, to show that the check fails.
if {[info exists ::env(UNUSED_PORTS_CASE)] && $::env(UNUSED_PORTS_CASE) ne ""} {
  source $::env(UNUSED_PORTS_CASE)
}
set listed {}
foreach inst [$top getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[is_supply $iterm]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set state ""
    if {$net eq "NULL"} {
      set state open
    } elseif {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set state open
      }
    } else {
      set constant [constant_of $net]
      if {$constant ne ""} {
        set state "tied $constant"
      } elseif {[$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} {
        set state undriven
      }
    }
    if {$state ne ""} {
      lappend listed [list [$inst getName] [[$inst getMaster] getName] $pin [expr {[$iterm isOutputSignal] ? "output" : "input"}] $state]
    }
  }
}
puts "top $::env(UNUSED_PORTS_ODB): [llength $listed] partition pins open or tied"

# PARTITIONS
set blocks [dict create]
foreach {level path} $::env(UNUSED_PORTS_PARTITIONS) {
  dict set blocks $level [open_database $path]
  puts "partition $level $path"
}

proc data_input {iterm} {
  return [expr {[$iterm isInputSignal] && ![is_supply $iterm] && [[$iterm getMTerm] getName] ni {CLK SI SE}
    && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK")}]
}

# Cells that serve only this output: its fan-in cone, back to flops, macros and input ports, less every
# cell with a load outside the cone. Scan connections (SI, SE) are not counted as loads.
proc output_cone {block port} {
  set cone [dict create]
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[data_input $iterm]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $cone {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
          continue
        }
        set outside [expr {[llength [lsearch -all -not -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port]] > 0}]
        foreach load [$net getITerms] {
          if {$load eq $output || [[$load getMTerm] getName] in {SI SE}} {
            continue
          }
          if {![dict exists $cone [[$load getInst] getName]]} {
            set outside 1
          }
        }
        if {$outside} {
          dict unset cone $name
          set changed 1
          break
        }
      }
    }
  }
  return [dict values $cone]
}

# Cells computed from this input alone, given its constant and the block's tie cells: they would fold
# to constants. Loads that mix it with other signals might simplify too, which is not determined here.
proc input_cone {block port} {
  set constant [dict create]
  set start [[$block findBTerm $port] getNet]
  set known [dict create [$start getName] 1]
  set changed 1
  set mixed [dict create]
  while {$changed} {
    set changed 0
    foreach net [dict keys $known] {
      foreach load [[$block findNet $net] getITerms] {
        if {![data_input $load]} {
          continue
        }
        set inst [$load getInst]
        if {[dict exists $constant [$inst getName]] || [[$inst getMaster] isBlock]} {
          continue
        }
        set all 1
        foreach input [$inst getITerms] {
          if {[data_input $input] && [$input getNet] ne "NULL" && ![dict exists $known [[$input getNet] getName]]
              && [constant_of [$input getNet]] eq ""} {
            set all 0
          }
        }
        if {$all} {
          dict set constant [$inst getName] $inst
          dict unset mixed [$inst getName]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              dict set known [[$output getNet] getName] 1
            }
          }
          set changed 1
        } else {
          dict set mixed [$inst getName] 1
        }
      }
    }
  }
  return [list [dict values $constant] [dict size $mixed] [llength [$start getITerms]]]
}

proc area {block insts} {
  set scale [$block getDbUnitsPerMicron]
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($scale * $scale)}]
  }
  return [format %.2f $sum]
}

proc kinds {insts} {
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
  }
  return [join [lmap {kind count} [lsort -stride 2 -index 0 $counts] {expr {"$kind:$count"}}] ,]
}

# REPORT
set cones [dict create]
foreach entry $listed {
  lassign $entry inst level pin direction state
  if {![dict exists $blocks $level]} {
    fail "no database given for $level ($inst)"
  }
  set block [dict get $blocks $level]
  if {[$block findBTerm $pin] eq "NULL"} {
    fail "$level has no port $pin ($inst)"
  }
  if {![dict exists $cones $level $pin]} {
    if {$direction eq "output"} {
      set cells [output_cone $block $pin]
      dict set cones $level $pin [format "%d cells %s um2 (%s)" [llength $cells] [area $block $cells] [kinds $cells]]
    } else {
      lassign [input_cone $block $pin] cells mixed loads
      dict set cones $level $pin [format "%d loads in the partition, %d cells %s um2 (%s), %d mixed loads not determined" \
        $loads [llength $cells] [area $block $cells] [kinds $cells] $mixed]
    }
  }
  puts "port $inst $pin $direction $state: [dict get $cones $level $pin]"
}

# EXPECTED PORTS
# The listed pins must be exactly the bits of the expected ports. Each entry is an instance and a
# port name, and every bit of that port must be listed.
set expected [expr {[info exists ::env(UNUSED_PORTS_EXPECT)] ? $::env(UNUSED_PORTS_EXPECT) : {}}]
set problems {}
foreach entry $listed {
  lassign $entry inst level pin direction state
  if {"$inst/[regsub {\[[0-9]+\]$} $pin {}]" ni $expected} {
    lappend problems "$inst/$pin $direction $state is not an expected entry"
  }
}
foreach port $expected {
  lassign [split $port /] name base
  set inst [$top findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$port: the top has no instance $name"
    continue
  }
  set bits 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regsub {\[[0-9]+\]$} $pin {}] ne $base} {
      continue
    }
    incr bits
    if {![llength [lsearch -all -exact -index 0 [lsearch -all -inline -exact -index 2 $listed $pin] $name]]} {
      lappend problems "$name/$pin is not listed as open or tied"
    }
  }
  if {!$bits} {
    lappend problems "$port: $name has no such port"
  }
}
foreach problem $problems {
  puts "problem $problem"
}
if {[llength $problems]} {
  fail "[llength $problems] problems, first: [lindex $problems 0]"
}
puts "UNUSED_PORTS PASS [llength $listed] partition pins listed, all of them expected"
