# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M1 and M2 rails under the top's own cells, M6 and M7 straps over the whole die, and an M8 and M9
# mesh for the bumps. The rails rise on M5 straps that stop at the partitions. At a pitch of 5.4 um
# and an offset of 1.3 um, one lands in each 3 um port strip and in every channel, which the M7
# straps alone missed (PDN-0179).
# Each partition draws about 32 mA, which the top's analysis feeds in along its centre line. With
# M6 and M7 at a 10.8 um pitch and M8 at 21.6 um the banks' pins dropped 36 mV against the 15.4 mV
# of the top's share. M6 and M7 at 5.4 um and M8, which carries no signals, at 5.4 um bring an
# estimate with the partitions' power alone to 10.9 mV. M6 and M7 keep about three quarters of
# their tracks, where the top's signals use 9% and 1%.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.312 -spacing 0.072 -pitch 5.4 -offset 1.3
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The stock via arrays break the deck's cut spacing on V6 and V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# The partitions' M5 straps are their supply pins, taken up by the M6 straps that cross them.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [[$inst getMaster] getName]
  }
}
# The halo is half the rows' keep-out. At the full 1.08 um the core straps stopped short of the first
# rail beside each partition, whose via stack would have reached into the halo, and the rows along
# the ingress's north and south edges drew their VSS over 100 um of rail (43.7 mV of drop).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partitions] \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M5 M6}
