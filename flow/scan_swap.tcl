source flow/settings.tcl
load_design $build_dir/2_2_pdn.odb

# the stock scan replacement crashes on this platform, so each flop is
# rebuilt as its scan twin under the same name, with the scan inputs
# left for stitching and its enable on scan_en
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

set twins [dict create]
foreach {flop twin} $scan_flops {
  dict set twins ${flop}_ASAP7_75t_L ${twin}_ASAP7_75t_L
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $name]} continue
  if {![dict exists $twins $name]} {
    lappend others "[$inst getName] $name"
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] $inst_name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setLocation {*}$location
  $scan setOrient $orientation
  incr swapped
}

if {[llength $others]} {
  error "scan_swap: [llength $others] flops without a scan twin, such as [lindex $others 0]"
}
puts "scan_swap: $swapped flops swapped"

# clock gates that synthesis inferred come with their test enable tied
# low, which would stop the registers behind them from shifting
set regated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} {
    set tied 1
  } else {
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr regated
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} continue
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}
puts "scan_swap: $regated clock gates given scan_en as their test enable"

global_connect
save_stage 2_3_scan_swap
