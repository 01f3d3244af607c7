foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $block

puts "constraints start"
read_sdc $sdc
puts "constraints end"
foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
  puts "clock [get_name $clock] [get_property $clock period] [join $sources ,]"
}

if {$spef ne ""} {
  read_spef $spef
  puts "slack [worst_slack -max] [worst_slack -min]"
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
}
puts "timing done"
