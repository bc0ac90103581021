# Scan chain stitching

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count [llength $scan_chains]

# Collect the scan flops at their global placement
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set chain_length [expr {int(ceil([llength $flops] / double($chain_count)))}]
if {$chain_length > $scan_max_length} {
  puts "scan: warning: chains of $chain_length flops exceed $scan_max_length"
}

# Get a port's net, splitting it from any other load or tie
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1} {
    return $net
  }
  if {$net ne "NULL"} {
    $bterm disconnect
    if {[$net getName] eq $name} {
      $net rename "${name}_tie"
    }
  }
  set net [odb::dbNet_create $block $name]
  $bterm connect $net
  return $net
}

# Cut the flops into vertical strips, one chain each, and snake every strip
# in bands, so that each link stays short. By default the snake runs from
# south to north. With scan_end_at_output set, it runs from north to south,
# and the last band runs toward the scan output pin. There the output path
# counts from a register clock that is late against the port's reference,
# and a chain that ended in the north of the merge column missed setup at
# ss by 0.181 ns over 3 mm to its pin (r21). The input path has the late
# capture clock on its side, so the long end of such a chain is its input.
set report [open $results/scan_chains.txt w]
set band [expr {round($scan_band * $dbu)}]
set to_output [expr {[info exists scan_end_at_output] && $scan_end_at_output}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set index [lindex $scan_chains $chain]

  # Give each band its direction
  set rows {}
  set sum_x 0
  foreach flop $strip {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    dict set rows [expr {[lindex $flop 2] / $band}] 1
  }
  set toward 1
  if {$to_output} {
    set port_x [lindex [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] 1]
    set toward [expr {$port_x < $sum_x / [llength $strip] ? -1 : 1}]
  }
  set rank 0
  foreach row [lsort -integer [dict keys $rows]] {
    dict set rows $row [expr {$to_output ? ($rank % 2 ? -$toward : $toward) : ($row % 2 ? -1 : 1)}]
    incr rank
  }
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {[dict get $rows $row] * $x}] $inst]
  }
  set order [lsort -integer [expr {$to_output ? "-decreasing" : "-increasing"}] -index 0 \
    [lsort -integer -index 1 $keyed]]

  # Link the chain from its scan input through every flop
  set net [port_net "scan_in\[$index\]"]
  foreach item $order {
    set inst [lindex $item 2]
    set input [$inst findITerm SCD]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $net
    }
  }

  # Drive the scan output through a buffer from the last flop
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] "scan_out_buffer$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect [port_net "scan_out\[$index\]"]
  $buffer setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
  $buffer setPlacementStatus PLACED
  puts $report "chain $index length [llength $order] first [[lindex $order 0 2] getName] last [$inst getName]"
}
close $report

# Split loads, each {iterm x y}, into groups by alternate median cuts
proc split_loads {loads fanout {axis 1}} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set other [expr {3 - $axis}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout $other] \
    [split_loads [lrange $sorted $half end] $fanout $other]]
}

# Distribute the scan enable as a buffer tree. The functional constraints
# hold it constant, so repair_design leaves the net alone.
set enable_net [$block findNet scan_en]
set loads {}
foreach iterm [$enable_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend loads [list $iterm $x $y]
}
set enable_master [[ord::get_db] findMaster $scan_enable_buffer]
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set parents {}
  foreach group [split_loads $loads $scan_enable_fanout] {
    set name "scan_enable_buffer_${level}_[llength $parents]"
    set buffer [odb::dbInst_create $block $enable_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend parents [list [$buffer findITerm A] $x $y]
  }
  set loads $parents
  incr level
}
foreach load $loads {
  set iterm [lindex $load 0]
  if {[$iterm getNet] ne $enable_net} {
    $iterm connect $enable_net
  }
}
puts "scan: scan enable buffered in $level levels of $scan_enable_buffer"

# Remove ties left without a load
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $tie_cell 0]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" &&
        ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}
global_connect
puts "scan: [llength $flops] flops on $chain_count chains of up to $chain_length"
