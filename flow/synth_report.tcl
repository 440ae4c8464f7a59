proc cell_stat {libs selection} {
    set text [tee -q -s result.string stat -json {*}$libs {*}$selection]
    set module [lindex [dict values [dict get [json::json2dict $text] modules]] 0]
    return [list [dict get $module num_cells] [dict get $module area]]
}

# GROUPS
set groups {
    "standard cells" {t:sg13g2_*}
    "buffers" {t:sg13g2_buf_*}
    "ties" {t:sg13g2_tie*}
    "flip-flops" {t:sg13g2_dfrbp* t:sg13g2_sdf*}
    "clock gates" {t:sg13g2_slgcp*}
    "macros" {t:RM_IHPSG13_*}
}
foreach {group selection} $groups {
    lassign [cell_stat $libs $selection] count($group) area($group)
}
set logic_cells [expr {$count(standard cells) - $count(buffers) - $count(ties)}]
set logic_area [expr {$area(standard cells) - $area(buffers) - $area(ties)}]

# TABLE
set handle [open $out/1_synth.stat.txt w]
puts $handle "$top with PRODUCTS = $products, slow corner Liberty\n"
puts $handle [format "%-40s %8s %14s" group cells "area um2"]
foreach {group selection} $groups {
    puts $handle [format "%-40s %8d %14.1f" $group $count($group) $area($group)]
}
puts $handle [format "%-40s %8d %14.1f" "standard cells without buffers and ties" $logic_cells $logic_area]
puts $handle "\n[tee -q -s result.string stat {*}$libs]"
close $handle

# SUMMARY
set summary [format {{"products": %d, "cells": %d, "logic_cells": %d, "buffers": %d, "ties": %d, "flops": %d, "clock_gates": %d, "macros": %d, "cell_area_um2": %.1f, "logic_area_um2": %.1f, "macro_area_um2": %.1f}} \
    $products $count(standard cells) $logic_cells $count(buffers) $count(ties) $count(flip-flops) $count(clock gates) $count(macros) \
    $area(standard cells) $logic_area $area(macros)]
set handle [open $out/1_synth.summary.json w]
puts $handle $summary
close $handle
puts "SYNTH SUMMARY $summary"
