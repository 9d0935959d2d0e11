source $::env(WSU_SCRIPTS)/pin_rows.tcl
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

proc pin_center {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set rect [$iterm getBBox]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $scale}] [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $scale}]]
}

# DECODER STREAMS
# On M6, level with the ingress ports that they feed, so that each crosses its bank straight.
foreach name [ports_matching {lft_*}] {
  place_pin_at $name W M6 [lindex [pin_center u_ingress $name] 1]
}
foreach name [ports_matching {rgt_*}] {
  place_pin_at $name E M6 [lindex [pin_center u_ingress $name] 1]
}

# CORRECTION STREAM
# On M5, right below the ingress ports.
foreach name [ports_matching {cor_*}] {
  place_pin_at $name S M5 [lindex [pin_center u_ingress $name] 0]
}

# AXI4-LITE
# On M7 under the west half of the ingress, from where the wires cross it to the spine.
set ingress [[$block findInst u_ingress] getBBox]
set next [place_pin_row [ports_matching {s_axil_*}] S M7 [expr {[$ingress xMin] / double($scale) + 2.0}] 2]

# CLOCKS, RESETS AND SCAN
# On M5 east of the correction stream, which ends the ingress's south edge.
set corrections [lmap name [ports_matching {cor_*}] {lindex [pin_center u_ingress $name] 0}]
set start [expr {[tcl::mathfunc::max {*}$corrections] + 1.0}]
place_pin_row [ports_matching {clk cfg_clk rst_n cfg_rst_n scan_en test_mode scan_in* scan_out*}] S M5 $start 2
check_pin_rows
