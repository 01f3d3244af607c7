# env: CHECK_DB, CHECK_MODE, CHECK_CORNER (slow, typical or fast),
# CHECK_SPEF, CHECK_OUT
source flow/settings.tcl
set corner $::env(CHECK_CORNER)

# one mode and corner a session, as sign-off times them, the constraints
# read again once the parasitics stand; with both modes loaded the port
# budgets of a layout with RVT flops lost their reference register
set ::clock_tree_built 1
load_scenes $::env(CHECK_DB) $::env(CHECK_MODE) $corner
read_spef $::env(CHECK_SPEF)
read_modes_again

set figures [dict create]
foreach mode $::env(CHECK_MODE) {
  set scene ${mode}_$corner
  dict set figures setup_$scene [format %.1f [worst_slack -max -scene $scene]]
  dict set figures hold_$scene [format %.1f [worst_slack -min -scene $scene]]
  with_output_to_variable text {
    report_checks -path_delay max -scenes $scene -slack_max $leakage_near_ps -group_path_count 1000000 \
      -endpoint_path_count 1 -format end
  }
  dict set figures near_setup_$scene [regexp -all {\((MET|VIOLATED)\)} $text]
}

set channel [open $::env(CHECK_OUT) w]
dict for {key value} $figures {
  puts $channel "$key $value"
}
close $channel
puts [join [lmap {key value} $figures { string cat $key " " $value }] \n]

# setup keeps the margin at the slow corner, hold at every corner
foreach {key value} $figures {
  if {[string match setup_*_slow $key] && $value < $leakage_setup_margin} {
    error "leakage check: $key $value ps under $leakage_setup_margin ps"
  }
  if {[string match hold_* $key] && $value < $leakage_hold_margin} {
    error "leakage check: $key $value ps under $leakage_hold_margin ps"
  }
}
