# SRAM clock feeds

# Feed each SRAM clock buffer that hangs on a net outside clk's own trees
# from the feed of its SRAM's other clock buffer. The tree stage of r19
# took packet buffer 1's read clock from a leaf of the gated reg_clk tree.
set refed 0
foreach inst [$block getInsts] {
  if {![string match sram_clock_buffer* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  if {[regexp {^clknet_(leaf_)?[0-9_]+_clk(_regs)?$} [[$input getNet] getName]]} {
    continue
  }
  set sram_pin ""
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set sram_pin $iterm
    }
  }
  set feed ""
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match sram_clock_buffer* [$other getName]]} {
      continue
    }
    foreach iterm [[[$other findITerm X] getNet] getITerms] {
      if {$sram_pin ne "" && [$iterm getInst] eq [$sram_pin getInst]} {
        set feed [[$other findITerm A] getNet]
      }
    }
  }
  if {$feed eq "" || ![regexp {^clknet_(leaf_)?[0-9_]+_clk(_regs)?$} [$feed getName]]} {
    error "no feed on clk's own trees for [$inst getName]"
  }
  puts "sram_clock_refeed: [$inst getName] moved from [[$input getNet] getName] to [$feed getName]"
  $input disconnect
  $input connect $feed
  incr refed
}
puts "sram_clock_refeed: $refed SRAM clock buffers fed again"
