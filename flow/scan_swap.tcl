# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and flavour

# The twins differ in their pins, so each flop is built anew under its own name with
# its D, CLK and QN nets, and SE goes to scan_en. SI stays open until the stitch.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} continue
  set twin [[ord::get_db] findMaster SDFHx${drive}_$flavour]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Test enables of the inferred clock gates
# Synthesis ties the test enable of the gates it adds low, since functional mode holds scan_en
# low there. Shift must open every gate, as the instantiated gates do, so each tied or open SE
# goes to scan_en. A gate held open by a high tie would already pass the clock and is left alone.
set test_enables 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set term [$inst findITerm SE]
  set net [$term getNet]
  if {$net ne "NULL"} {
    if {$net eq $scan_enable} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
    $term disconnect
  }
  $term connect $scan_enable
  incr test_enables
}

global_connect
puts "scan swap: $swapped flops, $test_enables clock gate test enables on scan_en"
