source flow/common.tcl

set corner $::env(CORNER)
set stdcell_views {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
set macro_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $stdcell_views $corner]} {
    fail "no corner named $corner"
}

# ONE CORNER
# With several corners loaded, write_timing_model gives every corner the
# slow corner's clock-to-output, so a session loads only its own.
define_corners $corner
read_liberty $platform_dir/lib/[dict get $stdcell_views $corner].lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $macro_views $corner].lib
}
read_db $out/6_final.odb
read_spef $::env(SPEF)

# CLOCK PORTS UNDRIVEN
# write_timing_model adds the clock port's driving cell to every arc, so the
# handed-off constraints are read without the driving cell of a clock port.
set channel [open $::env(FUNC_VIEW_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set clock_ports {}
foreach line $lines {
    if {[regexp {^create_(generated_)?clock .*\[get_ports \{([^\}]+)\}\]$} $line -> generated port]} {
        lappend clock_ports $port
    }
}
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {[llength $clock_ports] == 0 || $dropped != [llength $clock_ports]} {
    fail "found [llength $clock_ports] clock ports and $dropped of their driving cells in $::env(FUNC_VIEW_SDC)"
}
set model_sdc $::env(MODEL_SDC)
file mkdir [file dirname $model_sdc]
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel
puts "clock ports without a driving cell: $clock_ports"
read_constraints $model_sdc

# TIMING MODEL
write_timing_model -library_name aligner_$corner -cell_name aligner $::env(LIBERTY)
