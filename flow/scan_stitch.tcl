# Scan stitch by location, after global placement

source flow/scan_common.tcl
set block [ord::get_db_block]

# Scan flops by domain, and the first stages that no chain may end on
set flops [scan_flops $block]
set domain_of [dict create]
dict for {domain insts} $flops {
  foreach inst $insts {
    dict set domain_of [$inst getName] $domain
  }
}
set first_stages [synchronizer_first_stages $block $flops $first_stage_pattern]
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
