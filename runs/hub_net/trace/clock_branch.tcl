# Run record Shared SRAM hub net, run U: traces an SRAM clock pin's branch
# back to the clock port, printing each driver's master, output arrival
# (slow corner, with the SDC's 5 % late derate), fanout and location.
# Not part of the flow or CI. From the repository root:
#   OUT=<build folder> THREADS=2 FUNC_SDC=constraints/func.sdc \
#   ODB=<folder>/6_route.odb SPEF=<folder>/6_route PINS="<pin> ..." \
#   openroad -no_init -no_splash -exit runs/hub_net/trace/clock_branch.tcl
source flow/common.tcl
source flow/timing.tcl
read_libraries
read_db $::env(ODB)
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_parasitics
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF).$corner.spef }
foreach name $::env(PINS) {
  set it [[ord::get_db_block] findITerm $name]
  set cur $it
  puts "== $name [format %.3f [get_property [sta::find_pin $name] arrival_max_rise]]"
  for {set i 0} {$i < 20} {incr i} {
    set net [$cur getNet]
    set drv ""
    foreach o [$net getITerms] { if {[$o isOutputSignal]} { set drv $o } }
    if {$drv eq ""} { puts "  PORT"; break }
    set inst [$drv getInst]
    set opin [sta::find_pin [$inst getName]/[[$drv getMTerm] getName]]
    set loc [$inst getLocation]
    puts "  [$inst getName] [[$inst getMaster] getName] out [format %.3f [get_property $opin arrival_max_rise]] fanout [expr {[llength [$net getITerms]]-1}] at [expr {[lindex $loc 0]/1000}] [expr {[lindex $loc 1]/1000}]"
    set next ""
    foreach n {A CLK} { if {[$inst findITerm $n] ne "NULL"} { set next [$inst findITerm $n]; break } }
    if {$next eq ""} break
    set cur $next
  }
}
