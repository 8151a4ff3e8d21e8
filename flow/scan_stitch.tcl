# Scan stitch by location, after global placement

# Chains invert at every stage, since SDFH has only QN. Each chain stays in one clock domain:
# core_chains chains for core_clk on scan_in/scan_out 0 up, then ring_chains for ring_clk.

set block [ord::get_db_block]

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
set flops [dict create core_clk {} ring_clk {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $source]} {
    error "scan stitch: [$inst getName] is clocked from '$source'"
  }
  dict lappend flops $source $inst
  dict set domain_of [$inst getName] $source
}

# A synchronizer's first stage is named as the RTL names it, or takes its D straight from a flop of
# the other domain. A chain must not end on one, or its scan output would read the metastable stage.
set first_stages [dict create]
dict for {name domain} $domain_of {
  if {[string match $first_stage_pattern $name]} {
    dict set first_stages $name 1
    continue
  }
  set inst [$block findInst $name]
  set launch [flop_behind [[$inst findITerm D] getNet]]
  if {$launch eq ""} continue
  set launch_domain [clock_source [[$launch findITerm CLK] getNet]]
  if {$launch_domain ne "" && $launch_domain ne $domain} {
    dict set first_stages $name 1
  }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages"

# Order by location
# The flops of a domain are cut into vertical stripes of equal count, one a chain. Each chain runs
# down the west half of its stripe and back up the east half, so both ends lie toward the north edge
# where the scan ports are.
proc chain_order {insts chains} {
  set located [lmap inst $insts {
    lassign [$inst getLocation] x y
    list $x $y $inst
  }]
  set located [lsort -integer -index 0 $located]
  set total [llength $located]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $located $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $stripe $middle end]]
    lappend result [lmap item [concat $down $up] {lindex $item 2}]
  }
  return $result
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
  error "scan stitch: a chain of first stages only"
}

proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan stitch: no port $name"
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

# Stitch
set chains [concat [chain_order [dict get $flops core_clk] $core_chains] [chain_order [dict get $flops ring_clk] $ring_chains]]
set index 0
foreach chain $chains {
  set chain [safe_end $chain $first_stages]
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # The scan output was tied low in the netlist until now
  set term [$block findBTerm "scan_out\[$index\]"]
  set tied [$term getNet]
  if {$tied ne "NULL"} {
    $term disconnect
    remove_dead $tied
  }
  $term connect $previous
  puts [format "scan stitch: chain %2d  %-8s %5d flops  ends on %s" $index \
    [dict get $domain_of [[lindex $chain 0] getName]] [llength $chain] [[lindex $chain end] getName]]
  incr index
}
