# WIRE PARASITICS BY CORNER
# The flow's layer values are nominal. Sign-off extracts with nominal rules
# and scales capacitance by 1.12 at the slow corner and by 0.88 at the fast
# one, so the estimates here follow the same spread. The ECO's SRAM clock
# steps give the slow corner a scale of 1 to read it as the clock check does.
proc set_corner_parasitics {{slow_scale 1.12}} {
    set_parasitics
    set layers {
        Metal1 8.54576E-03 1e-10
        Metal2 2.53519E-03 1.69121E-04
        Metal3 1.54329E-03 1.82832E-04
        Metal4 6.31424E-04 1.66454E-04
        Metal5 6.84051E-04 8.57431E-05
    }
    foreach {corner scale} [list slow $slow_scale fast 0.88] {
        foreach {layer resistance capacitance} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
        set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
    }
}

# SLACK BY CORNER
proc report_corner_slack {report title} {
    set lines [list "$title"]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set values {}
        foreach side {max min} {
            lappend values [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
        }
        lappend lines [format "  %-5s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f ns" $corner {*}$values]
    }
    set text [join $lines "\n"]
    puts $text
    set channel [open $report a]
    puts $channel $text
    close $channel
}

# BUFFER CHAINS
# Setup repair can string long chains of single buffers onto a side path and
# then give up on it. Every rebuffer that drives or is driven by another one
# is removed, so that the next repair starts from the plain net.
proc remove_buffer_chains {} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        set loads [[[$inst findITerm X] getNet] getITerms]
        set next ""
        if {[llength $loads] == 2} {
            foreach iterm $loads {
                if {[$iterm isInputSignal]} {
                    set next [$iterm getInst]
                }
            }
        }
        foreach neighbour [list [expr {$driver eq "NULL" ? "" : [$driver getInst]}] $next] {
            if {$neighbour ne "" && [string match rebuffer* [$neighbour getName]] \
                    && [[$neighbour getMaster] getName] eq "sg13g2_buf_1"} {
                lappend members [$inst getName]
                break
            }
        }
    }
    puts "removing [llength $members] buffers in chains"
    if {[llength $members] > 0} {
        remove_buffers {*}$members
    }
}

# EXTRACTION BY CORNER
# Sign-off extracts with the kit's nominal rules and scales capacitance by
# corner, so the nominal extraction is written once and read at each corner
# with its unit scaled the same way.
proc extract_corners {prefix} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $prefix.spef
    set channel [open $prefix.spef]
    set nominal [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set channel [open $prefix.$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner $prefix.$corner.spef
    }
}

# ROUTED REPORTS
proc report_routed_timing {report} {
    tee -file $report -append {report_clock_skew -setup -digits 3}
    tee -file $report -append {report_clock_skew -hold -digits 3}
    tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -file $report -append {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
    tee -file $report -append {report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
    tee -file $report -append {report_checks -path_delay min -scenes slow -fields {slew capacitance fanout} -digits 3}
    tee -file $report -append {report_design_area}
}
