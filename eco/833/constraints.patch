diff -ru a/constraints/wsu_bank.sdc b/constraints/wsu_bank.sdc
--- a/constraints/wsu_bank.sdc
+++ b/constraints/wsu_bank.sdc
@@ -11,7 +11,7 @@
 source /opt/signoff/sdc.tcl
 
 # CLOCK
-set period [expr {$mode eq "shift" ? 10000.0 : 1250.0}]
+set period [expr {$mode eq "shift" ? 10000.0 : 1200.0}]
 create_clock -name clk -period $period [get_ports clk]
 set_clock_uncertainty -setup 35 [get_clocks clk]
 set_clock_uncertainty -hold 10 [get_clocks clk]
@@ -45,7 +45,7 @@
 
 # PORT BUDGETS
 set outside [at_mean_arrival clk]
-set top_share [expr {0.75 * $period}] ;# 75%, 937.5 ps in func: each port is one register and at most one gate from the edge
+set top_share [expr {0.75 * $period}] ;# 75%, 900 ps in func at 833 MHz: each port is one register and at most one gate from the edge
 set hold_share 0.0
 
 # REQUEST NETWORK
diff -ru a/constraints/wsu_ingress.sdc b/constraints/wsu_ingress.sdc
--- a/constraints/wsu_ingress.sdc
+++ b/constraints/wsu_ingress.sdc
@@ -11,7 +11,7 @@
 source /opt/signoff/sdc.tcl
 
 # CLOCK
-set period [expr {$mode eq "shift" ? 10000.0 : 1250.0}]
+set period [expr {$mode eq "shift" ? 10000.0 : 1200.0}]
 create_clock -name clk -period $period [get_ports clk]
 set_clock_uncertainty -setup 35 [get_clocks clk]
 set_clock_uncertainty -hold 10 [get_clocks clk]
@@ -45,7 +45,7 @@
 
 # PORT BUDGETS
 set outside [at_mean_arrival clk]
-set top_share [expr {0.75 * $period}] ;# 75%, 937.5 ps in func: each port is one register and at most one gate from the edge
+set top_share [expr {0.75 * $period}] ;# 75%, 900 ps in func at 833 MHz: each port is one register and at most one gate from the edge
 set hold_share 0.0
 
 # DECODER STREAMS
diff -ru a/constraints/wsu_top.sdc b/constraints/wsu_top.sdc
--- a/constraints/wsu_top.sdc
+++ b/constraints/wsu_top.sdc
@@ -13,8 +13,8 @@
 # CLOCKS
 # cfg_clk is clk divided by two outside the unit, rising with every other clk edge. Both are created
 # in phase on their own ports, so paths between them are timed as one synchronous family.
-set clk_period [expr {$mode eq "shift" ? 10000.0 : 1250.0}]
-set cfg_period [expr {$mode eq "shift" ? 10000.0 : 2500.0}]
+set clk_period [expr {$mode eq "shift" ? 10000.0 : 1200.0}]
+set cfg_period [expr {$mode eq "shift" ? 10000.0 : 2400.0}]
 create_clock -name clk -period $clk_period [get_ports clk]
 create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]
 set_clock_uncertainty -setup 35 [get_clocks {clk cfg_clk}]
