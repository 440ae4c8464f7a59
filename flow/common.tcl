set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(OUT)
set func_sdc $::env(FUNC_SDC)
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

set_thread_count $::env(THREADS)

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc read_technology {} {
    global platform_dir sram_dir macro_masters
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $sram_dir/lef/$master.lef
    }
}

# CORNERS
# The SRAM views come from the kit, because the flow platform's copy of the
# 256x48 view gives its outputs a 6.4e-14 pF load limit.
proc read_libraries {} {
    global platform_dir sram_dir macro_masters
    define_corners slow fast
    read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $macro_masters {
        read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
    }
}

# PARASITICS
proc set_parasitics {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_layer_rc -via Via1 -resistance 2.0E-3
    set_layer_rc -via Via2 -resistance 2.0E-3
    set_layer_rc -via Via3 -resistance 2.0E-3
    set_layer_rc -via Via4 -resistance 2.0E-3
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_layer_rc -via TopVia2 -resistance 0.22E-3
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Warnings of the timer that name an object the SDC did not find stop the
# stage, since read_sdc itself goes on without it.
proc read_constraints {sdc} {
    tee -quiet -variable sdc_log [list read_sdc $sdc]
    puts $sdc_log
    set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matches? nothing|no matching)} $sdc_log]
    if {$unmatched > 0} {
        fail "$unmatched constraint(s) in $sdc match nothing"
    }
}

proc check_constrained {} {
    tee -quiet -variable setup_log {check_setup -verbose}
    puts $setup_log
    if {[regexp -line {^Warning|^\[WARNING} $setup_log] || [string trim $setup_log] ne ""} {
        fail "check_setup found unconstrained or unclocked items"
    }
}

# check_power_grid sees only the pins that are on a supply net, so a pin
# left off both nets is looked for here.
proc check_supply {floorplanning} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            set net [$iterm getNet]
            set expected [dict get {POWER VDD GROUND VSS SIGNAL "" CLOCK "" ANALOG "" RESET "" TIEOFF "" SCAN ""} $type]
            if {$expected ne "" && ($net eq "NULL" || [$net getName] ne $expected)} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
                incr open
            }
        }
    }
    if {$open > 0} {
        fail "$open supply pins are not on their net"
    }
    foreach net {VDD VSS} {
        if {$floorplanning} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
}

proc write_checkpoint {name} {
    global out
    write_db $out/$name.odb
}

# MACRO DIODES
# Inside an SRAM the pin's own wire reaches up to 41 % of the antenna
# limit, which check_antennas does not see, and a driver protects a gate
# only through the metal that joins it. Every SRAM input and every gate
# that an SRAM output drives therefore gets a diode beside its pin. An
# input held by a tie cell is left out, because the tie cell's diffusion
# sits as near as a diode would. Each diode names its pin in a property,
# and a pin whose diode is still on its net keeps it, so the procs can run
# again after each repair. The diodes are fixed once legal, since the
# clock tree and the repairs would otherwise push them away from the pins
# to make room. The SRAM clock pins join their nets only at the clock tree
# stage, so their diodes wait for the route stage.
set macro_halo 20.0

proc macro_diode_targets {clocks} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                if {!$clocks && [string match *_CLK [[$iterm getMTerm] getName]]} {
                    continue
                }
                set tied 0
                foreach other [$net getITerms] {
                    if {[[$other getMTerm] getIoType] eq "OUTPUT" && [[[$other getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                        set tied 1
                    }
                }
                if {$tied} {
                    continue
                }
                set pin [$iterm getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                set offset [expr {round(($macro_halo + 2.0) * $dbu)}]
                set edges [list \
                    [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $offset}] $y] \
                    [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $offset}] $y] \
                    [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $offset}]] \
                    [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $offset}]]]
                set nearest [lindex [lsort -stride 2 -index 0 -integer $edges] 1]
                set target_x [expr {max([$die xMin], min([$die xMax], [lindex $nearest 0]))}]
                set target_y [expr {max([$die yMin], min([$die yMax], [lindex $nearest 1]))}]
                lappend targets [list macro $iterm $net $x $y $target_x $target_y]
            } elseif {$direction eq "OUTPUT"} {
                foreach sink [$net getITerms] {
                    set sink_inst [$sink getInst]
                    set sink_master [$sink_inst getMaster]
                    if {[[$sink getMTerm] getIoType] ne "INPUT" || [$sink_master isBlock] || [$sink_master getName] eq "sg13g2_antennanp"} {
                        continue
                    }
                    set pin [$sink getBBox]
                    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                    lappend targets [list gate $sink $net $x $y $x $y]
                }
            }
        }
    }
    return $targets
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The diodes on their pins' nets, by pin.
proc macro_diodes {} {
    set diodes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set property [odb::dbStringProperty_find $inst protects]
        if {$property ne "NULL"} {
            set net [[$inst findITerm A] getNet]
            if {$net ne "NULL"} {
                dict lappend diodes [list [$property getValue] [$net getName]] $inst
            }
        }
    }
    return $diodes
}

proc place_macro_diodes {clocks} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes [macro_diodes]
    set index 0
    set added {}
    foreach target [macro_diode_targets $clocks] {
        lassign $target kind iterm net x y target_x target_y
        if {[dict exists $diodes [list [pin_name $iterm] [$net getName]]]} {
            continue
        }
        while {[$block findInst macro_diode_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master macro_diode_$index]
        odb::dbStringProperty_create $diode protects [pin_name $iterm]
        [$diode findITerm A] connect $net
        $diode setOrient R0
        $diode setLocation [expr {$target_x - [$master getWidth] / 2}] [expr {$target_y - [$master getHeight] / 2}]
        $diode setPlacementStatus PLACED
        dict set diodes [list [pin_name $iterm] [$net getName]] $diode
        lappend added $diode
    }
    return $added
}

# Only the new diodes move.
proc legalize_macro_diodes {clocks} {
    set added [place_macro_diodes $clocks]
    if {[llength $added] > 0} {
        set locked {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }
    dict for {key insts} [macro_diodes] {
        foreach inst $insts {
            $inst setPlacementStatus FIRM
        }
    }
    return [llength $added]
}

# Pins without a diode on their net, and the farthest diode of each kind.
proc check_macro_diodes {report clocks} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set diodes [macro_diodes]
    set missing 0
    set counts {macro 0 gate 0}
    set farthest {macro {0 -} gate {0 -}}
    foreach target [macro_diode_targets $clocks] {
        lassign $target kind iterm net x y
        dict incr counts $kind
        set key [list [pin_name $iterm] [$net getName]]
        if {![dict exists $diodes $key]} {
            puts "no diode for [pin_name $iterm] ([$net getName])"
            incr missing
            continue
        }
        set nearest {}
        foreach diode [dict get $diodes $key] {
            set box [$diode getBBox]
            lappend nearest [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        }
        set distance [tcl::mathfunc::min {*}$nearest]
        if {$distance > [lindex [dict get $farthest $kind] 0]} {
            dict set farthest $kind [list $distance [pin_name $iterm]]
        }
    }
    tee -file $report -append [list puts [format "macro diodes: %d SRAM inputs, farthest %.1f um (%s); %d gates on SRAM outputs, farthest %.1f um (%s); %d pins without one" \
        [dict get $counts macro] [expr {[lindex [dict get $farthest macro] 0] / double($dbu)}] [lindex [dict get $farthest macro] 1] \
        [dict get $counts gate] [expr {[lindex [dict get $farthest gate] 0] / double($dbu)}] [lindex [dict get $farthest gate] 1] $missing]]
    return $missing
}

# ANTENNA REPAIR ON DETAILED ROUTES
# The router's antenna repair takes its ratio margin only at global route;
# on detailed routes repair_antennas repairs nothing under the limit. The
# kit's deck with the strict counting of the own antenna check reads some
# nets above what check_antennas reads, by up to 9 % (a net that
# check_antennas read at 184 of 200 it read at 200.3). Once the router's own
# repair leaves no violation, each gate pin that check_antennas reads above
# 85 % of its required ratio on any layer therefore gets a diode beside the
# pin, named in its protects property as the SRAM diodes are, and its net
# is routed again. A pin that already has such a diode is left as it is.
# Each such pass costs a detailed route of the whole block (7 to 8 minutes
# at four threads), so the passes run once, at the end of the ECO, which
# keeps their result only if the router then reads no violation.
set antenna_margin 0.85

# Gate pins above the margin, as a dict of pin name to {net ratio}, from
# check_antennas' verbose report of every net.
proc near_limit_pins {report_file} {
    global antenna_margin
    file delete $report_file
    check_antennas -verbose -report_file $report_file
    if {![file exists $report_file]} {
        fail "check_antennas wrote no report to $report_file"
    }
    set pins [dict create]
    set channel [open $report_file]
    set net ""
    set pin ""
    set ratio ""
    set read 0
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[string match "Net: *" $line]} {
            set net [string range $line 5 end]
            set pin ""
        } elseif {[string match "Pin: *" $line]} {
            set pin [lindex [split [string trim [string range $line 5 end]]] 0]
        } elseif {[regexp {^(?:Partial|Cumulative) area ratio:\s+([0-9.]+)$} $line -> value]} {
            set ratio $value
        } elseif {[regexp {^Required ratio:\s+([0-9.]+) } $line -> required]} {
            incr read
            if {$required > 0 && $ratio ne "" && $pin ne "" && $ratio > $antenna_margin * $required} {
                set share [expr {$ratio / $required}]
                if {![dict exists $pins $pin] || [lindex [dict get $pins $pin] 1] < $share} {
                    dict set pins $pin [list $net $share]
                }
            }
        } elseif {$line ne "" && ![string match "Layer: *" $line]} {
            close $channel
            fail "unparsed line in $report_file: $line"
        }
    }
    close $channel
    if {$read == 0} {
        fail "no antenna ratio in $report_file"
    }
    return $pins
}

# Diodes beside the pins above the margin; the new diodes alone move.
proc place_margin_diodes {report_file} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes [macro_diodes]
    set added {}
    set index 0
    dict for {name entry} [near_limit_pins $report_file] {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            fail "antenna report names an unknown instance in $name"
        }
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "antenna report names an unknown pin $name"
        }
        set net [$iterm getNet]
        if {[dict exists $diodes [list [pin_name $iterm] [$net getName]]]} {
            continue
        }
        while {[$block findInst antenna_margin_diode_$index] ne "NULL"} {
            incr index
        }
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block $master antenna_margin_diode_$index]
        odb::dbStringProperty_create $diode protects [pin_name $iterm]
        [$diode findITerm A] connect $net
        $diode setOrient R0
        $diode setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] \
            [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
        $diode setPlacementStatus PLACED
        dict set diodes [list [pin_name $iterm] [$net getName]] $diode
        lappend added $diode
        puts [format "antenna margin: diode beside %s on %s, %.1f %% of its required ratio" [pin_name $iterm] [$net getName] [expr {100.0 * [lindex $entry 1]}]]
    }
    if {[llength $added] > 0} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach diode $added {
            $diode setPlacementStatus FIRM
        }
    }
    return $added
}

# The router's repair while check_antennas finds a violation, then as many
# passes of margin diodes and a route of their nets as asked, each
# followed by the router's repair again. Returns the violations that
# check_antennas reads at the end.
proc route_antennas {drc_file antenna_file report label {margin_passes 0}} {
    set antennas [check_antennas -report_file $antenna_file]
    for {set margin_pass 0} {1} {incr margin_pass} {
        for {set pass 1} {$antennas > 0 && $pass <= 5} {incr pass} {
            repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
            global_connect
            detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1
            set antennas [check_antennas -report_file $antenna_file]
        }
        if {$antennas > 0 || $margin_pass == $margin_passes} {
            break
        }
        global_route -start_incremental
        set added [place_margin_diodes $antenna_file.margin]
        tee -file $report -append [list puts "$label: [llength $added] diodes beside pins above [format %.0f [expr {100 * $::antenna_margin}]] % of their antenna limit"]
        if {[llength $added] == 0} {
            global_route -end_incremental
            break
        }
        foreach diode $added {
            set wire [[[$diode findITerm A] getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_connect
        global_route -end_incremental
        detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1
        set antennas [check_antennas -report_file $antenna_file]
    }
    file delete $antenna_file.margin
    return $antennas
}
