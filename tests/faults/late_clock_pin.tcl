# a hold fix put on a clock pin instead of the data pin: two delay cells
# between the smp_valid register and its leaf clock net
source flow/settings.tcl
set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "$build_dir/final/fde.odb"}]
read_db $database

set block [ord::get_db_block]
set register [$block findInst {u_inbuf.pin_valid$_DFF_P_}]
if {$register eq "NULL"} {
  error "late_clock_pin: no register u_inbuf.pin_valid"
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set location [$register getLocation]

$clock_pin disconnect
for {set index 1} {$index <= 2} {incr index} {
  set cell [odb::dbInst_create $block $master late_clock_delay$index]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net$index]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
}
$clock_pin connect $net

write_db $database
puts "late_clock_pin: u_inbuf.pin_valid clocked through 2 cells of [$master getName]"
