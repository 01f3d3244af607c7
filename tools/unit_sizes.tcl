# gatesyn tools/unit_sizes.tcl OUT_DIR units|stages
# env: as synth.tcl
set out_dir [lindex $argv 0]
set depth [lindex $argv 1]

set kept {fde_hold fde_inbuf fde_fft_fwd fde_weight_banks fde_weighting fde_fft_inv fde_slicer fde_fft_trk
          fde_spec_store fde_estimator fde_weight_calc fde_core_regs fde_monitor fde_ring_node}
if {$depth eq "stages"} {
  lappend kept fde_fft_butterfly fde_fft_trk_stage1 fde_fft_delay_ram fde_fft_delay_ring fde_fft_delay_shift \
    fde_fft_twiddle
} elseif {$depth ne "units"} {
  error "depth must be units or stages, not '$depth'"
}

# The flow's own synthesis script runs unchanged, so that libraries, cells kept
# out, register policy and constraints stay those of the flat netlist. Only the
# hierarchy is kept, right after the sources are read.
rename read_rtl read_rtl_flat
proc read_rtl {args} {
  read_rtl_flat {*}$args
  set_keep_hierarchy {*}$::kept
}
source [file join [file dirname [info script]] synth.tcl]

report_cell_usage > $out_dir/reports/cells_by_module.txt

# cells by kept instance, top-level cells under fde
set fields {cells registers clock_gates area macros macro_area}
set instances {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_property $cell full_name]
  set master [get_property $cell ref_name]
  set last [string last / $name]
  if {$last < 0} {
    set instance fde
  } else {
    set instance [string range $name 0 [expr {$last - 1}]]
  }
  if {[lsearch -exact $instances $instance] < 0} {
    lappend instances $instance
    foreach field $fields {
      set size($instance,$field) 0
    }
  }
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  if {[get_property $cell is_macro]} {
    incr size($instance,macros)
    set size($instance,macro_area) [expr {$size($instance,macro_area) + $area}]
    continue
  }
  incr size($instance,cells)
  set size($instance,area) [expr {$size($instance,area) + $area}]
  if {[string match *DFF* $master]} {
    incr size($instance,registers)
  } elseif {[string match ICG* $master]} {
    incr size($instance,clock_gates)
  }
}

set channel [open $out_dir/unit_sizes.txt w]
puts $channel [join {instance cells registers clock_gates cell_area_um2 macros macro_area_um2} \t]
foreach field $fields {
  set total($field) 0
}
foreach instance [lsort $instances] {
  set row {}
  foreach field $fields {
    lappend row $size($instance,$field)
    set total($field) [expr {$total($field) + $size($instance,$field)}]
  }
  puts $channel [format "%s\t%d\t%d\t%d\t%.1f\t%d\t%.1f" $instance {*}$row]
}
set row {}
foreach field $fields {
  lappend row $total($field)
}
puts $channel [format "total\t%d\t%d\t%d\t%.1f\t%d\t%.1f" {*}$row]
close $channel
