# synthesis of one level, run by make
yosys -import

set block $::env(BLOCK)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# cell and macro views
read_liberty -lib $cells_lib
foreach macro [regexp -all -inline {\S+} $::env(SRAM_MACROS)] {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Elaboration. Hardened partitions stay as boxes with their ports, so the top's netlist holds one instance of each.
set boxes {}
foreach box [regexp -all -inline {\S+} $::env(BLACK_BOXES)] {
    lappend boxes --blackboxed-module $box
}
read_slang --top $block {*}$boxes {*}[regexp -all -inline {\S+} $::env(RTL_FILES)]
hierarchy -check -top $block

# Arrays that elaborate as memories become registers before any optimisation can merge their words, so
# that each flip-flop keeps the name of its element: the generic memory passes packed the lane's
# partial_group[4][4] into words of 96 bits, whose flip-flop names then pointed at other elements.
yosys proc -norom
flatten
opt_expr -keepdc
opt_clean
wreduce -keepdc
opt_clean
memory_collect
memory_map

# generic synthesis
synth -top $block -flatten -run begin:fine
opt -full
memory_map
opt -full

# The top skips the generic ABC pass: its fitter's prefix adders then map as shallow trees in the final
# mapping, about 0.5 ns faster at the slow corner, where the generic pass left chains of 20 gates or more.
if {[info exists ::env(GENERIC_ABC)] && !$::env(GENERIC_ABC)} {
    synth -top $block -flatten -noabc -run fine:check
} else {
    synth -top $block -flatten -run fine:check
}

# Flops keep the names of their registers, which the constraints and the scan stitching look for.
splitnets
yosys rename -wire t:*DFF*

# technology mapping
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}
dfflegalize -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
dfflibmap -liberty $cells_lib -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_dfrbpq_2 -dont_use sg13g2_sdf*
opt
set abc_dont_use {}
foreach name $dont_use { lappend abc_dont_use -dont_use $name }
abc -liberty $cells_lib -D $::env(ABC_PERIOD_PS) {*}$abc_dont_use
opt_clean

# A box instance carries no parameters in the netlist, since the placement tools read none.
foreach box [regexp -all -inline {\S+} $::env(BLACK_BOXES)] {
    yosys tee -q -o $out.box dump t:$box
    set channel [open $out.box]
    set names [lsort -unique [regexp -all -inline -line {^\s+parameter \\(\S+)} [read $channel]]]
    close $channel
    foreach {line name} $names {
        if {$name ne ""} {
            yosys setparam -unset $name t:$box
        }
    }
}

# constants and outputs
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

tee -o $out.stat stat -liberty $cells_lib
write_verilog -noattr -noexpr -nohex -nodec $out
