# SCAN FLOP SWAP
# The flow's scan_replace does not work on this kit. Each DFFHQN becomes the SDFH of the same drive
# and Vt, with SE on scan_en, and SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    # dbInst swapMaster refuses masters with more pins, so the flop is rebuilt under its own name.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    lappend plain [$inst getName]
  }
}

# A flop left out of the chains would break the full-scan rule, so stop here.
if {[llength $plain]} {
  utl::error FLW 901 "[llength $plain] flops have no scan twin, for example [lindex $plain 0]"
}
utl::info FLW 902 "Swapped $swapped flops to scan flops."
