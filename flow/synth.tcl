package require json
yosys -import

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/aligner"}]
set products [expr {[info exists ::env(PRODUCTS)] ? $::env(PRODUCTS) : 16}]
set ::env(TMPDIR) /tmp
file mkdir $out

# DESIGN
set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set libs [list -liberty $cell_lib]
read_liberty -lib $cell_lib
foreach macro [dict get $design macros] {
    set macro_lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -lib $macro_lib
    lappend libs -liberty $macro_lib
}

# Latches, tristates, scan flip-flops, delay cells and physical cells stay out of the netlist.
# The clock gate enters only through its wrapper, and scan insertion swaps in the scan flip-flops.
set dont_use {}
foreach pattern {sg13g2_dl* sg13g2_lgcp* sg13g2_slgcp* sg13g2_sighold sg13g2_ebufn* sg13g2_einvn*
                 sg13g2_sdf* sg13g2_antennanp sg13g2_decap* sg13g2_fill*} {
    lappend dont_use -dont_use $pattern
}

# READ
read_slang --threads 4 --ignore-assertions --top $top -G PRODUCTS=$products {*}[dict get $design files]
hierarchy -check -top $top

# REGISTERS AS WRITTEN
# Every RTL register keeps its own flip-flops and its name, so that sign-off
# can pair each one with the RTL. Arrays become registers before anything
# else, as the RTL reader does. Without the keep, equal registers (sign bits,
# constant ID bits, a tag and its copy) were merged and state machines
# recoded, which left 155 RTL registers without a partner.
yosys proc
opt_clean
memory_collect
memory_map
setattr -set keep 1 {t:$*dff*}

# GENERIC
synth -flatten -top $top -noabc -nofsm
opt -purge
setundef -zero

# FLIP-FLOPS
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $cell_lib {*}$dont_use
setattr -unset keep
opt

# ABC maps for 70 % of the period, which leaves the rest for wires, flip-flop overhead and margins.
# The area rewriting of its default script (dc2) turns prefix adders back into ripple chains,
# so map straight from the choice network and size for delay.
set period [dict get [lindex [dict get $design clocks] 0] period_ns]
set constraints $out/1_synth.abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 10.0"
close $handle
abc -liberty $cell_lib -constr $constraints -D [expr {round(700 * $period)}] {*}$dont_use \
    -script "+strash;&get,-n;&dch,-f;&nf,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p"
splitnets
opt_clean -purge

# TIES
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
source [file join [file dirname [info script]] synth_report.tcl]
