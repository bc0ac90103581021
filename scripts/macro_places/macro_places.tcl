# Macro places of two databases
# Compares every block instance (the SRAMs and the tiles) of REFERENCE_ODB
# with the one of the same name in ODB: master, location, orientation and
# placement status. The late change's top must keep the frozen top's macros
# where they are (specification, Late change). Prints one line per macro
# and a verdict; fails on any difference, on a missing macro, and when the
# reference holds no macro at all.

proc macros {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set result {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $result
}

set reference [macros $::env(REFERENCE_ODB)]
set design [macros $::env(ODB)]
set failures 0
if {[dict size $reference] == 0} {
  puts "macro_places: FAIL, no macro in $::env(REFERENCE_ODB)"
  exit 1
}
dict for {name place} $reference {
  if {![dict exists $design $name]} {
    puts "macro_places: $name: FAIL, missing"
    incr failures
  } elseif {[dict get $design $name] ne $place} {
    puts "macro_places: $name: FAIL, $place against [dict get $design $name]"
    incr failures
  } else {
    puts "macro_places: $name: pass, $place"
  }
}
foreach name [dict keys $design] {
  if {![dict exists $reference $name]} {
    puts "macro_places: $name: FAIL, not in the reference"
    incr failures
  }
}
if {$failures > 0} {
  puts "macro_places: FAIL, $failures of [dict size $reference] macros differ"
  exit 1
}
puts "macro_places: pass, [dict size $reference] macros in the same places"
