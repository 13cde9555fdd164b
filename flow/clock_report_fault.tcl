set corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# DELAY BEFORE ONE SINK
# Two delay cells between the clock leaf and one register's clock pin, the
# fault that the clock-tree report must fail on.
set sink [$block findITerm $::env(FAULT_PIN)]
if {$sink eq "NULL"} {
  utl::error FLW 90 "no pin $::env(FAULT_PIN)"
}
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set location [[$sink getInst] getLocation]
set driven [$sink getNet]
for {set i 1} {$i <= 2} {incr i} {
  set inst [odb::dbInst_create $block $master clock_fault_delay_$i]
  set net [odb::dbNet_create $block clock_fault_net_$i]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driven
  [$inst findITerm X] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set driven $net
}
$sink disconnect
$sink connect $driven
utl::info FLW 91 "two delay cells before $::env(FAULT_PIN)"
write_db $::env(FAULT_DB)
