# Flow checks on the placed design: constraints, macros and supplies

source flow/settings.tcl
set mode func
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
}
set sdc constraints/gse_$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set failures 0
proc verdict {name passed detail} {
  puts "check_flow $::mode [expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db build/place/gse.odb
set block [ord::get_db_block]

# Constraints that match nothing
sta::redirect_string_begin
read_sdc $sdc
set log [sta::redirect_string_end]
source $platform/setRC.tcl
set unmatched [regexp -all -inline -line {^.*(not found|matches nothing|no objects).*$} $log]
verdict constraints [expr {[llength $unmatched] == 0}] \
  [expr {[llength $unmatched] ? "[llength $unmatched] names match nothing, such as [lindex $unmatched 0]" : "every name in $sdc matches"}]

# Unconstrained endpoints and clocks
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup [sta::redirect_string_end]
# A warning whose listed pins are all on spare cells stands for their tied clocks and passes.
set findings {}
set spares 0
foreach warning [lrange [split [regsub -all -line {^(Warning: )} $setup "\x01\\1"] "\x01"] 1 end] {
  set lines [split [string trim $warning] "\n"]
  set pins [lmap line [lrange $lines 1 end] {string trim $line}]
  set pins [lsearch -all -inline -not -exact $pins ""]
  if {[llength $pins] && [llength [lsearch -all -inline -not -glob $pins "$spare_prefix*"]] == 0} {
    incr spares [llength $pins]
    continue
  }
  lappend findings [lindex $lines 0]
}
verdict endpoints [expr {[llength $findings] == 0}] \
  [expr {[llength $findings] ? [join $findings "; "] : "no unconstrained endpoint, unclocked register or loop; $spares spare cell pins with tied clocks"}]

# Ports without a delay must be bounded by a maximum delay instead
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
set setup [sta::redirect_string_end]
set unbounded {}
foreach line [split $setup "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  sta::redirect_string_begin
  report_checks -through [get_ports $name] -path_delay max
  set path [sta::redirect_string_end]
  if {![string match *max_delay* $path]} {
    lappend unbounded $name
  }
}
verdict ports [expr {[llength $unbounded] == 0}] \
  [expr {[llength $unbounded] ? "[llength $unbounded] ports with neither delay nor bound, such as [lindex $unbounded 0]" : "every port has a delay or a bound"}]

# Macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    lappend faults "$name is not placed"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend faults "$name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement} message]} {
  lappend faults "check_placement: $message"
}
verdict placement [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "[llength $macros] macros inside the core, on grid and apart; cells legal"}]

# Supplies
set open {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$term getSigType]} {
      lappend open "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
set grid_faults {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend grid_faults "$net: $message"
  }
}
verdict supplies [expr {[llength $open] == 0 && [llength $grid_faults] == 0}] \
  [expr {[llength $open] || [llength $grid_faults] ? "[llength $open] supply pins open, such as [lindex $open 0]; [join $grid_faults {; }]" : "every supply pin on VDD or VSS, and both grids in one piece"}]

puts "check_flow $mode: [expr {$failures ? "FAIL ($failures failed)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
