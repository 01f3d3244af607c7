read_lef $tech_lef
read_lef $block_lef

set db [ord::get_db]
set tech [$db getTech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
proc um {value} {
  return [format %.4f [expr {$value / $::dbu}]]
}
proc box_line {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts "layer [$layer getName] [$layer getDirection] [$layer getRoutingLevel]"
  }
}

set master [$db findMaster $block]
if {$master eq "NULL"} {
  puts "missing $block"
  exit 1
}
puts "master $block [$master getType] [um [$master getWidth]] [um [$master getHeight]]"
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      puts "pin [$term getName] [$term getSigType] [$term getIoType] [[$box getTechLayer] getName] [box_line $box]"
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    puts "obs [$layer getName] [box_line $box]"
  }
}
puts "read done"
