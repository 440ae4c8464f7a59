source flow/common.tcl

set corner $::env(CORNER)
set database $::env(CLOCKS_ODB)
set stdcell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $stdcell_views $corner]} {
    fail "no corner named $corner"
}
if {![file exists $database]} {
    fail "$database is missing"
}

# ONE CORNER
# Each corner gets a session of its own, so every arrival read below
# belongs to it.
define_corners $corner
read_liberty $platform_dir/lib/[dict get $stdcell_views $corner].lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $macro_views $corner].lib
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# Without derates each clock pin has one arrival, so the spread is the
# tree's own.
unset_timing_derate

# PARASITICS
set_parasitics
if {[design_is_routed]} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set spef $::env(CHECK_DIR)/clocks_$corner.spef
    write_spef $spef
    read_spef $spef
    puts "parasitics extracted from the routed wires"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

# CLOCK PINS
# all_registers -clock returns every clock pin of a register that the clock
# reaches, so each pin's own clocks are asked as well.
set clocked {}
foreach clock {clk axil_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock] >= 0} {
            lappend pins [get_full_name $pin]
        }
    }
    if {[llength $pins] == 0} {
        fail "$clock reaches no register"
    }
    dict set clocked $clock $pins
}
set failures 0
set all_clocked [dict create]
foreach pin [concat {*}[dict values $clocked]] {
    dict set all_clocked $pin 1
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $all_clocked [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {A_CLK B_CLK} {
            if {[$inst findITerm $name] ne "NULL"} {
                lappend macro_pins "[$inst getName]/$name"
            }
        }
    }
}
if {[llength $macro_pins] == 0} {
    fail "no macro clock pin in $database"
}
foreach pin $macro_pins {
    if {![dict exists $all_clocked $pin]} {
        lappend unclocked $pin
    }
}
set unclocked [lsort -unique $unclocked]
if {[llength $unclocked] > 0} {
    puts "FAIL: clock pins without a clock: [join [lrange $unclocked 0 9] {, }] ([llength $unclocked] in all)"
    incr failures
}

# INSERTION DELAY AND SKEW
# The plan's clock section sets the tree's targets by corner: the latest
# register clock pin, the spread over the registers, and how far each SRAM
# clock pin lies ahead of the registers' mean. The skew bound is signoff's
# own limit for port registers in a block with macros, the larger of 3 % of
# the period and 500 ps, applied here to the whole spread of the registers.
set insertion_limit [dict get {slow 3.0 fast 1.5} $corner]
set macro_advance [dict get {slow {0.7 1.3} fast {0.2 0.8}} $corner]
set clock_offset_limit 0.2

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set means {}
dict for {clock pins} $clocked {
    set arrivals {}
    set macro_arrivals {}
    foreach name $pins {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "no arrival of $clock at $name"
        }
        if {[lsearch -exact $macro_pins $name] >= 0} {
            lappend macro_arrivals [list $arrival $name]
        } else {
            lappend arrivals [list $arrival $name]
        }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set values [lmap entry $arrivals {lindex $entry 0}]
    dict set means $clock [mean $values]
    set skew [expr {[lindex $values end] - [lindex $values 0]}]
    set bound [expr {max(0.03 * [get_property [get_clocks $clock] period], 0.5)}]
    set verdict [expr {$skew <= $bound && [lindex $values end] <= $insertion_limit ? "PASS" : "FAIL"}]
    puts [format "%s %s %s: %d register clock pins, insertion delay min %.3f mean %.3f max %.3f ns (limit %.3f), skew %.3f ns, bound %.3f ns" \
        $verdict $clock $corner [llength $values] [lindex $values 0] [mean $values] [lindex $values end] $insertion_limit $skew $bound]
    puts "    earliest [lindex $arrivals 0 1], latest [lindex $arrivals end 1]"
    if {$verdict eq "FAIL"} {
        incr failures
    }
    if {[llength $macro_arrivals] > 0} {
        set macro_arrivals [lsort -real -index 0 $macro_arrivals]
        set macro_values [lmap entry $macro_arrivals {lindex $entry 0}]
        set least [expr {[mean $values] - [lindex $macro_values end]}]
        set most [expr {[mean $values] - [lindex $macro_values 0]}]
        set late [expr {$least < [lindex $macro_advance 0] || $most > [lindex $macro_advance 1]}]
        puts [format "%s %s %s: %d macro clock pins, min %.3f mean %.3f max %.3f ns, %.3f to %.3f ns ahead of the registers' mean (target %.1f to %.1f)" \
            [expr {$late ? "FAIL" : "PASS"}] $clock $corner [llength $macro_values] [lindex $macro_values 0] [mean $macro_values] \
            [lindex $macro_values end] $least $most {*}$macro_advance]
        puts "    latest macro pin [lindex $macro_arrivals end 1]"
        if {$late} {
            incr failures
        }
    }
}
set offset [expr {[dict get $means axil_clk] - [dict get $means clk]}]
puts [format "%s axil_clk mean minus clk mean at %s: %.3f ns, limit %.3f ns" \
    [expr {abs($offset) <= $clock_offset_limit ? "PASS" : "FAIL"}] $corner $offset $clock_offset_limit]
if {abs($offset) > $clock_offset_limit} {
    incr failures
}

# UTILIZATION
# Filler and decap cells are spacers, which the utilization leaves out.
set dbu [$block getDbUnitsPerMicron]
set points [[$block getDieAreaPolygon] getPoints]
set l_area 0.0
set vertices {}
for {set i 0} {$i < [$points size]} {incr i} {
    set a [$points get $i]
    lappend vertices [list [$a getX] [$a getY]]
    set b [$points get [expr {($i + 1) % [$points size]}]]
    set l_area [expr {$l_area + (double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]) / 2.0}]
}
set l_area [expr {abs($l_area) / $dbu / $dbu}]
set vertices [lsort -unique $vertices]
if {[llength $vertices] != 6 || $l_area <= 0} {
    fail "the die has [llength $vertices] vertices and [format %.0f $l_area] um2, not an L"
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "utilization of the L %.1f %% (cells %.0f um2, macros %.0f um2, L %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $l_area}] $cell_area $macro_area $l_area]

if {$failures > 0} {
    fail "the clock tree fails at the $corner corner"
}
puts "CLOCKS PASS $corner"
