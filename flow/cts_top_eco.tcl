# Late change's clock tree steps: the top's, with every clock balance
# followed by a trim of the delay chains that overshoot
#
# balance_clock_tree times each pass before the chain buffers that it puts
# at a group's head are legalized, so each clkbuf_4 is timed beside the
# next at 0.2 ns. Legalized in the crowded merge column, the buffers of a
# chain lay up to 80 um apart, and each stage then took about 0.31 ns. In
# r42 the late change's tree stage put 264 balancing buffers in (232 of
# them in the merge column), and once legalized the merge's gated groups
# read up to 6.414 ns against the 5.437 ns target, and the ungated
# registers 5.958 ns. The route stage's balance then took the latest group
# on congested global routes (7.322 ns) as its target and put 256 more
# buffers in, and its last global route stopped the stage (GRT-0232).
# The trim takes buffers out of each chain whose group arrives late, on the
# legalized placement, until every group lies within the balance threshold
# of the latest group that has no chain.

source flow/cts_top.tcl

# The head pin of each group, where balance_clock_tree puts its chain: the
# clock pin of each clock gate, the input of the tiles' first trunk buffer
# and the input of the driver of the register tree's root net. Returns a
# dict from group name to {head pin, register or tile clock pins}.
proc clock_balance_groups {} {
  global tile_master
  set block [ord::get_db_block]
  set members [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] findITerm D] eq "NULL"} {
      continue
    }
    set gate [clock_gate_of $iterm]
    dict lappend members [expr {$gate eq "" ? "ungated" : [$gate getName]}] $pin
  }
  dict set members tiles [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *] \
    -filter "lib_pin_name == clk"]
  set groups [dict create]
  dict for {key pins} $members {
    if {$key eq "tiles"} {
      set head [sta::sta_to_db_pin [get_pins tile_clock_trunk_0/A]]
    } elseif {$key eq "ungated"} {
      set root [$block findNet clk_regs]
      if {$root eq "NULL"} {
        error "no root net of the register tree found"
      }
      set head ""
      foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
          set head [[$iterm getInst] findITerm A]
        }
      }
      if {$head eq ""} {
        error "no driver of the register tree's root net found"
      }
    } else {
      set head [[$block findInst $key] findITerm CLK]
    }
    dict set groups $key [list $head $pins]
  }
  return $groups
}

# The balancing buffers in front of a head pin, nearest the head first
proc clock_balance_chain {head} {
  set chain {}
  while 1 {
    set net [$head getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *clock_balance* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set head [$driver findITerm A]
  }
  return $chain
}

# The timing pin of a database pin
proc clock_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Take a buffer out of its net: its loads move to its input net
proc remove_clock_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc trim_clock_balance {parasitics} {
  global clock_balance_threshold global_route_options
  set insertion [tile_insertion_delay]
  set removed 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -$parasitics
    sta::worst_slack -max
    set groups [clock_balance_groups]
    set mean [dict create]
    set chains [dict create]
    dict for {key group} $groups {
      lassign $group head pins
      set arrival [mean_clock_arrival $pins]
      if {$key eq "tiles"} {
        set arrival [expr {$arrival + $insertion}]
      }
      dict set mean $key $arrival
      dict set chains $key [clock_balance_chain $head]
    }
    set fixed [lmap key [dict keys $groups] {
      expr {[llength [dict get $chains $key]] == 0 ? [dict get $mean $key] : [continue]}
    }]
    if {[llength $fixed] == 0} {
      set target [tcl::mathfunc::min {*}[dict values $mean]]
    } else {
      set target [tcl::mathfunc::max {*}$fixed]
    }
    set trimmed 0
    set count 0
    dict for {key chain} $chains {
      set late [expr {[dict get $mean $key] - $target}]
      if {[llength $chain] == 0 || $late < $clock_balance_threshold} {
        continue
      }
      # The chain's own delay per buffer, from its input to the head
      set first [[lindex $chain end] findITerm A]
      set last [[lindex $chain 0] findITerm X]
      set step [expr {([mean_clock_arrival [list [clock_sta_pin $last]]] -
                       [mean_clock_arrival [list [clock_sta_pin $first]]]) / [llength $chain]}]
      if {$step <= 0} {
        continue
      }
      set take [expr {min([llength $chain], int($late / $step + 0.5))}]
      if {$take == 0} {
        continue
      }
      foreach inst [lrange $chain 0 [expr {$take - 1}]] {
        remove_clock_buffer $inst
      }
      incr trimmed
      incr count $take
    }
    puts [format "trim: pass %d on %s, target %.3f ns, latest %.3f ns, %d groups trimmed by %d buffers" \
      $pass [string map {_ " "} $parasitics] $target [tcl::mathfunc::max {*}[dict values $mean]] $trimmed $count]
    incr removed $count
    if {$trimmed == 0} {
      break
    }
    detailed_placement
    if {$parasitics eq "global_routing"} {
      global_route {*}$global_route_options
    }
  }
  puts "trim: $removed balancing buffers taken out"
}

rename balance_clock_tree balance_clock_tree_chains
proc balance_clock_tree {{parasitics placement}} {
  balance_clock_tree_chains $parasitics
  trim_clock_balance $parasitics
}
