# Clock nets by level
# A net of a clock network that reaches no clock pin of a register, gate or macro lies above the last
# buffer level and belongs to the trunk. The others are leaf nets. The nets come in the order of a
# walk from the clock ports.
proc clock_net_levels {block} {
  set levels {}
  set nets [lmap port {core_clk ring_clk} {[$block findBTerm $port] getNet}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set level trunk
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      set level leaf
      if {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
    dict set levels [$net getName] $level
  }
  return $levels
}
