# chains keep their flops; within each, the flops of one clock leaf are
# linked one after the other, so that most links stay inside a leaf and
# need no hold buffer. Runs once the tree stands.
set first_stages {}
set channel [open $::env(SYNCHRONIZERS)]
foreach path [split [string trim [read $channel]] \n] {
  lappend first_stages [string map {. /} $path]/$synchronizer_first_stage
}
close $channel

# scan inputs reached from a net through buffers and inverters
proc scan_inputs {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set stitched_leaf_links 0
set leaf_links 0
set links 0
set report [open $build_dir/scan_chains_ordered.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_term [$block findBTerm "scan_out\[$chain\]"]

  # the chain as stitched: the first SI's net, the flops in order, and
  # the pin or port that the last flop's output reaches
  set head [scan_inputs $in_net]
  if {[llength $head] != 1} {
    error "scan_order: chain $chain starts on [llength $head] scan inputs"
  }
  set head_net [[lindex $head 0] getNet]
  set flops {}
  set iterm [lindex $head 0]
  while {1} {
    set inst [$iterm getInst]
    lappend flops $inst
    set next [scan_inputs [[$inst findITerm QN] getNet]]
    if {[llength $next] > 1} {
      error "scan_order: [$inst getName] drives [llength $next] scan inputs"
    }
    if {![llength $next]} break
    set iterm [lindex $next 0]
  }
  set tail [lindex $flops end]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[[[lindex $flops $index] findITerm CLK] getNet] eq [[[lindex $flops $index-1] findITerm CLK] getNet]} {
      incr stitched_leaf_links
    }
  }

  # leaves in the order in which the chain first meets them; the end
  # flops keep their places, since the scan ports' timing and the
  # scan_out buffer, which may share the last flop's output with
  # functional logic, hang on them
  set groups [dict create]
  set index 0
  foreach inst [lrange $flops 1 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {leaf members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
    foreach member $members {
      lappend keyed [list $mean [lindex $member 0] [lindex $member 1]]
    }
  }
  set ordered [list [lindex $flops 0] {*}[lmap item [lsort -real -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }] $tail]
  if {[llength $ordered] != [llength $flops]} {
    error "scan_order: chain $chain lost flops"
  }

  # relink: each SI straight from the previous flop's QN
  set previous $head_net
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set previous ""
  foreach inst $ordered {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne ""} {
      incr links
      if {$leaf eq $previous} {
        incr leaf_links
      }
    }
    set previous $leaf
  }
  puts $report "chain $chain length [llength $ordered] first [[lindex $ordered 0] getName] last [[lindex $ordered end] getName]"
}
close $report

# buffers and inverters left without loads by the relinking
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      incr unloaded
    }
  }
}
puts "scan_order: $leaf_links of $links links inside a clock leaf, $stitched_leaf_links as stitched; $unloaded unloaded buffers removed"
