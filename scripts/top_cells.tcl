proc fail {message} {
  puts "TOP_CELLS FAIL $message"
  exit 1
}

# DATABASE
set database $::env(TOP_CELLS_ODB)
if {![file readable $database]} {
  fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
  fail "read_db $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set scale [$block getDbUnitsPerMicron]

# A case may change the design in memory before it is classified, to show that the check fails.
if {[info exists ::env(TOP_CELLS_CASE)] && $::env(TOP_CELLS_CASE) ne ""} {
  source $::env(TOP_CELLS_CASE)
}

# CLASSES
# Each rule is a class, a pattern on the instance name and one on the master, and the first rule
# that matches both takes the instance. Physical-only cells and the partitions are kept out of
# the own cells.
set combinational {^(AND[2-5]|AO[0-9]+|AOI[0-9]+|INV|MAJ|NAND[2-5]|NOR[2-5]|OA[0-9]+|OAI[0-9]+|OR[2-5]|XNOR2|XOR2)x}
set rules [list \
  physical_tap     {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_[0-9_]+(Left_|Right_)?[0-9]+$} {^TAPCELL_ASAP7} \
  physical_fill    {^FILLER_}                                         {^FILLER(x|_ASAP7)} \
  physical_decap   {^FILLER_}                                         {^DECAPx} \
  partition        {^u_(bank[0-3]|ingress)$}                          {^wsu_(bank|ingress)$} \
  port_buffer      {^(input|output)[0-9]+$}                           {^BUFx} \
  repair_buffer    {^(place|wire|split|rebuffer|max_length|fanout|load_slew)[0-9]+$} {^BUFx} \
  hold_buffer      {^hold[0-9]+$}                                     {^(BUFx|HB[1-4]xp67)} \
  clock_tree_cts   {^clkbuf_([0-9]+_|leaf_|regs_)}                    {^BUFx} \
  clock_tree_cts   {^clkload[0-9]+$}                                  {^(BUFx|INVx|CKINVDCx)} \
  clock_tree_cts   {^delaybuf_[0-9]+_}                                {^BUFx} \
  clock_tree_fix   {^(clkbuf_(sram|mixed|split)|eco_clkbuf)_[0-9]+$}  {^BUFx} \
  clock_tree_fix   {^eco_portclk_(leaf_)?[0-9]+$}                     {^BUFx} \
  clock_delay      {^(cfg_clk_delay|gate_clk_delay)_[0-9]+$}          {^BUFx} \
  clock_delay      {^partition_clk_delay_u_(bank[0-3]|ingress)_[0-9]+$} {^BUFx} \
  scan_flop        {\$_[A-Z0-9_]*DFF}                                 {^SDFHx} \
  scan_port_buffer {^scan_out_[0-9]+_buffer$}                         {^BUFx} \
  tie              {.}                                                {^TIE(HI|LO)x} \
  flop             {\$_[A-Z0-9_]*DFF}                                 {^(DFF|ASYNC_DFF)} \
  clock_gate       {\.u_icg$}                                         {^ICGx} \
  combinational    {^_[0-9]+_$}                                       $combinational \
]
set own_classes {port_buffer repair_buffer hold_buffer clock_tree_cts clock_tree_fix clock_delay scan_flop
  scan_port_buffer tie flop clock_gate combinational}
set other_classes {physical_tap physical_fill physical_decap partition}
foreach {class name_pattern master_pattern} $rules {
  if {$class ni $own_classes && $class ni $other_classes} {
    fail "rule for $class names no listed class"
  }
}
foreach class [concat $own_classes $other_classes] {
  dict set count $class 0
  dict set area $class 0.0
}

# CLASSIFY
set total 0
set own_total 0
set unclassified {}
set masters [dict create]
foreach inst [$block getInsts] {
  incr total
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set found ""
  foreach {class name_pattern master_pattern} $rules {
    if {[regexp -- $name_pattern $name] && [regexp -- $master_pattern $master]} {
      set found $class
      break
    }
  }
  if {$found eq ""} {
    lappend unclassified "$name ($master)"
    continue
  }
  if {$found in $own_classes} {
    incr own_total
  }
  dict incr count $found
  dict set area $found [expr {[dict get $area $found] + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($scale * $scale)}]
  dict incr masters "$found [regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} $master {}]"
}

# REPORT
puts "database $database"
foreach class $own_classes {
  puts [format "class %-16s %6d cells %9.2f um2" $class [dict get $count $class] [dict get $area $class]]
}
set own_area [tcl::mathop::+ {*}[lmap class $own_classes {dict get $area $class}]]
puts [format "own %d cells %.2f um2" $own_total $own_area]
foreach class $other_classes {
  puts [format "apart %-16s %6d cells %9.2f um2" $class [dict get $count $class] [dict get $area $class]]
}
foreach key [lsort [dict keys $masters]] {
  puts "master $key [dict get $masters $key]"
}

# SYNTHESIZED NETLIST
# Cells of the synthesized top by family, the partitions counted apart.
if {[info exists ::env(TOP_CELLS_NETLIST)] && $::env(TOP_CELLS_NETLIST) ne ""} {
  set netlist $::env(TOP_CELLS_NETLIST)
  if {[catch {open $netlist} stream]} {
    fail "cannot read $netlist"
  }
  set text [read $stream]
  close $stream
  set families [dict create flop 0 clock_gate 0 tie 0 buffer 0 combinational 0 partition 0]
  set synthesized 0
  foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
    if {$master in {module input output inout wire assign}} {
      continue
    }
    if {[regexp {^wsu_(bank|ingress)$} $master]} {
      dict incr families partition
      continue
    }
    if {![regexp {_ASAP7_75t_[A-Z]+$} $master]} {
      fail "synthesized netlist: unknown master $master"
    }
    incr synthesized
    if {[regexp {^DFF} $master]} {
      dict incr families flop
    } elseif {[regexp {^ICGx} $master]} {
      dict incr families clock_gate
    } elseif {[regexp {^TIE(HI|LO)x} $master]} {
      dict incr families tie
    } elseif {[regexp {^BUFx} $master]} {
      dict incr families buffer
    } elseif {[regexp -- $combinational $master]} {
      dict incr families combinational
    } else {
      fail "synthesized netlist: no family for $master"
    }
  }
  if {!$synthesized} {
    fail "no cells found in $netlist"
  }
  puts "netlist $netlist"
  dict for {family cells} $families {
    puts [format "synthesized %-13s %6d" $family $cells]
  }
  puts "synthesized own $synthesized"
}

# VERDICT
if {[llength $unclassified]} {
  foreach entry [lrange $unclassified 0 19] {
    puts "unclassified $entry"
  }
  fail "[llength $unclassified] instances match no class, for example [lindex $unclassified 0]"
}
set classified [tcl::mathop::+ {*}[dict values $count]]
if {$classified != $total} {
  fail "classes sum to $classified, the database holds $total instances"
}
set apart [tcl::mathop::+ {*}[lmap class $other_classes {dict get $count $class}]]
if {$own_total + $apart != $total} {
  fail "own cells $own_total and $apart apart do not make the $total instances"
}
puts "TOP_CELLS PASS $own_total own cells in [llength $own_classes] classes, $apart apart, $total instances"
