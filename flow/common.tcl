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
