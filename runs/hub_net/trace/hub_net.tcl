# Run record Shared SRAM hub net, run U: prints the SRAM hub's net, each
# load's arrival and slew (slow corner, with the SDC's 5 % late derate) and
# report_net's capacitances. The "wire length" line is dbWire's raw length
# figure and is not read in the record. Not part of the flow or CI. From
# the repository root:
#   OUT=<build folder> THREADS=2 FUNC_SDC=constraints/func.sdc \
#   ODB=<folder>/6_eco.odb SPEF=<folder>/6_eco \
#   openroad -no_init -no_splash -exit runs/hub_net/trace/hub_net.tcl
source flow/common.tcl
source flow/timing.tcl
read_libraries
read_db $::env(ODB)
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_parasitics
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF).$corner.spef }
set hub [[ord::get_db_block] findInst sram_clock_hub]
set net [[$hub findITerm X] getNet]
puts "hub net [$net getName]"
set w [$net getWire]
catch {puts "wire length [$w length]"}
foreach it [$net getITerms] {
  set n "[[$it getInst] getName]/[[$it getMTerm] getName]"
  set p [sta::find_pin $n]
  puts [format "%-40s %s arr %.3f slew %.3f" $n [[[$it getInst] getMaster] getName] [get_property $p arrival_max_rise] [get_property $p slew_max_rise]]
}
report_net -digits 4 [$net getName]
