source flow/settings.tcl
load_design $build_dir/2_3_scan_swap.odb

# first placement, for the flops' places only
global_placement -density $place_density -random_seed $place_seed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# first stages of the synchronizers, by the instances of their module
set first_stages {}
set channel [open $::env(SYNCHRONIZERS)]
foreach path [split [string trim [read $channel]] \n] {
  lappend first_stages [string map {. /} $path]/$synchronizer_first_stage
}
close $channel

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # register names carry the synthesis suffix, as stage1_q$_SDFF_PP0_
  regsub {\$.*$} [string map {. /} [$inst getName]] {} register
  set first [expr {$register in $first_stages}]
  lappend flops [list $inst $x $y $first]
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan_stitch: $count flops for $scan_chains chains"
}

# one chain for each slice along the block, balanced to one flop; it
# walks the slice's columns up and down in turn
set flops [lsort -real -index 1 $flops]
set base [expr {$count / $scan_chains}]
set longer [expr {$count % $scan_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $longer ? 1 : 0)}]
  set slice [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set x0 [lindex $slice 0 1]
  set x1 [lindex $slice end 1]
  set columns [expr {max(1, int(round(($x1 - $x0) / $scan_column_width)))}]
  set width [expr {max(($x1 - $x0) / $columns, 1e-3)}]
  set keyed {}
  foreach flop $slice {
    set column [expr {min($columns - 1, int(([lindex $flop 1] - $x0) / $width))}]
    set y [lindex $flop 2]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]

  # a chain must not end on a synchronizer's first stage
  set last [expr {[llength $ordered] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![lindex $ordered $index 3]} break
  }
  if {$index < 0} {
    error "scan_stitch: chain $chain holds only first stages"
  }
  if {$index != $last} {
    set flop [lindex $ordered $index]
    set ordered [linsert [lreplace $ordered $index $index] end $flop]
  }
  lappend chains [lmap flop $ordered { lindex $flop 0 }]
}

# stitch: scan_in to the first SI, each QN to the next SI, the last QN
# to scan_out; the chains invert, since the scan flop has QN only
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [list $bterm [$bterm getNet]]
}

set report [open $build_dir/scan_chains.txt w]
set chain 0
foreach members $chains {
  lassign [port_net $block "scan_in\[$chain\]"] in_term in_net
  set previous $in_net
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the port is tied low until stitched: drop the tie and hang the port
  # on the last flop's output
  lassign [port_net $block "scan_out\[$chain\]"] out_term out_net
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]] && [llength [lmap other [$driver getITerms] {
      if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] ne "SIGNAL"} continue
      set other
    }]] == 0} {
      odb::dbInst_destroy $driver
    }
  }
  $out_term disconnect
  odb::dbNet_destroy $out_net
  $out_term connect $previous

  puts $report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
  incr chain
}
close $report

global_connect
save_stage 3_1_scan_stitch
