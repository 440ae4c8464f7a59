package require json

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/aligner"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# CORNERS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro [dict get $design macros] {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

read_verilog $out/1_synth.v
link_design $top
read_sdc constraints/$mode.sdc

# CHECKS
set report $out/1_synth.timing.$mode.txt
check_setup -verbose > $report.setup
set handle [open $report.setup]
set findings [string trim [read $handle]]
close $handle
file delete $report.setup
set handle [open $report w]
puts $handle "mode $mode, ideal clocks, no wires"
puts $handle "check_setup: [expr {$findings eq "" ? "clean" : "\n$findings"}]"
foreach corner {slow fast} {
    puts $handle "$corner setup wns [format %.3f [worst_slack -corner $corner -max]] tns [format %.3f [total_negative_slack -corner $corner -max]]"
    puts $handle "$corner hold wns [format %.3f [worst_slack -corner $corner -min]]"
}

# WORST PATHS
# Startpoints are grouped by register name without bit index, so one wide bus shows once.
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    regsub {(\[[0-9]+\])*(\$_[A-Z0-9_]+)?(/[A-Z_]+)?$} $start "" group
    if {[info exists worst($group)]} {
        incr count($group)
        continue
    }
    set worst($group) [list [get_property $path slack] $start [get_full_name [get_property $path endpoint]]]
    set count($group) 1
    lappend groups $group
}
puts $handle "\nworst setup path of each startpoint group at slow (of the 5000 worst endpoints)"
puts $handle [format "%8s %6s  %-45s  %s" slack paths startpoint endpoint]
foreach group [lrange $groups 0 19] {
    lassign $worst($group) slack start end
    puts $handle [format "%8.3f %6d  %-45s  %s" $slack $count($group) $start $end]
}
close $handle
puts [exec cat $report]

if {$findings ne ""} {
    puts "check_setup is not clean in $mode"
    exit 1
}
