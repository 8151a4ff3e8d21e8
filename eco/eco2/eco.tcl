# ECO 2 on the routed database of release 2.0: spare connections and the routing of the changed nets

source flow/settings.tcl
set_thread_count $thread_count
set out build/eco2/layout
file mkdir $out

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db build/final/gse.odb
set block [ord::get_db_block]

# Spares in use
# The spares are dont_touch so that no repair of the release flow takes them. The ECO releases
# those it uses, and no other cell.
set used {}
set ties {}
set list [open build/eco2/patch/used.txt]
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  set inst [$block findInst $line]
  if {$inst eq "NULL" || ![string match ${spare_prefix}* $line]} {
    error "eco: $line is not a spare cell"
  }
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [string match ${spare_prefix}*_tie [$net getName]]} {
      $net setDoNotTouch 0
      dict set ties [$net getName] 1
    }
  }
  lappend used $line
}
close $list

# Connections
# Each line of the edits moves one pin onto a net, which is made where it is new. A net named
# after "reroute" loses its wires and is routed again below.
set reroute {}
set created 0
set edits [open build/eco2/patch/edits.txt]
while {[gets $edits line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign $line action first second third
  switch $action {
    connect {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        error "eco: no instance $first"
      }
      if {[$inst isDoNotTouch]} {
        error "eco: $first is dont_touch"
      }
      set term [$inst findITerm $second]
      if {$term eq "NULL"} {
        error "eco: $first has no pin $second"
      }
      set net [$block findNet $third]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $third]
        incr created
      }
      if {[$term getNet] ne "NULL"} {
        $term disconnect
      }
      $term connect $net
    }
    reroute {
      lappend reroute $first
    }
    default {
      error "eco: edit not read: $line"
    }
  }
}
close $edits

# The tie nets go on holding the group's free spares
foreach name [dict keys $ties] {
  [$block findNet $name] setDoNotTouch 1
}

# Wires of the changed nets
# A changed net must lie on M1 to M4 alone, since V4 and the layers above stay as released.
set kept_layers {M1 M2 M3 M4}
foreach name $reroute {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {[lsearch -exact $kept_layers $layer] < 0} {
      error "eco: changed net $name has wires on $layer"
    }
  }
  odb::dbWire_destroy $wire
}
puts "eco: [llength $reroute] nets to route again, $created of them new"
write_db $out/1_connect.odb
write_def $out/1_connect.def

# Held wires
# In this scratch copy every other net's wires become special wires of the same shapes, which the
# router keeps as they are. The copy serves only to route the changed nets.
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $reroute [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held, $shapes shapes"

# Routing of the changed nets on M2 to M4, with pin access on M1
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -congestion_report_file $out/congestion.rpt -verbose
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
set markers [regexp -all -line {^violation type:} [read [open $out/drc.rpt]]]
puts "eco: $markers router markers"
write_def $out/2_scratch.def
if {$markers} {
  error "eco: the changed nets do not route clean"
}
