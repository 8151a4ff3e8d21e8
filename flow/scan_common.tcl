# Scan chain procs shared by the stitch at placement and the restitch behind the clock tree

# Chains invert at every stage, since SDFH has only QN. Each chain stays in one clock domain:
# core_chains chains for core_clk on scan_in/scan_out 0 up, then ring_chains for ring_clk.

# The clock port behind a net, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flop whose output reaches a net through buffers and inverters only
proc flop_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Scan flops by domain
# Spare flops have their clock tied and stay off the chains.
proc scan_flops {block} {
  set flops [dict create core_clk {} ring_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match ${::spare_prefix}* [$inst getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $source]} {
      error "scan chains: [$inst getName] is clocked from '$source'"
    }
    dict lappend flops $source $inst
  }
  return $flops
}

# A synchronizer's first stage is named as the RTL names it, or takes its D straight from a flop of
# the other domain. A chain must not end on one, or its scan output would read the metastable stage.
proc synchronizer_first_stages {block flops pattern} {
  set first_stages [dict create]
  dict for {domain insts} $flops {
    foreach inst $insts {
      if {[string match $pattern [$inst getName]]} {
        dict set first_stages [$inst getName] 1
        continue
      }
      set launch [flop_behind [[$inst findITerm D] getNet]]
      if {$launch eq ""} continue
      set launch_domain [clock_source [[$launch findITerm CLK] getNet]]
      if {$launch_domain ne "" && $launch_domain ne $domain} {
        dict set first_stages [$inst getName] 1
      }
    }
  }
  return $first_stages
}

# A chain must not end on a first stage: the nearest earlier flop that is none moves to the end.
proc safe_end {chain first_stages} {
  set last [lindex $chain end]
  if {![dict exists $first_stages [$last getName]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![dict exists $first_stages [$inst getName]]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "scan chains: a chain of first stages only"
}

proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan chains: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc output_net {block inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

# Removes a net that drives nothing, with its driver and whatever then drives nothing in turn
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  set inputs {}
  foreach driver [$net getITerms] {
    set cell [$driver getInst]
    foreach term [$cell getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $cell
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead $input
  }
}
