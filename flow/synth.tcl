# ============================================================================
# synth.tcl  Yosys synthesis of mhc at the slow corner
# ============================================================================

yosys -import
package require json

set build_dir $::env(BUILD_DIR)
set ranks     $::env(RANKS)
set threads   [expr {[info exists ::env(YOSYS_MAX_THREADS)] ? $::env(YOSYS_MAX_THREADS) : 4}]
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Logic, ties and flops are mapped to LVT, which closes the one-cycle
# insertion loop at the slow corner with margin; RVT flops cost that loop
# about 30 ps. RVT enters only through the cells that the RTL instantiates
# (clock gates, synchronizers), and SLVT is left to timing repair after
# placement, where its share of the instances is checked.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set logic_libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set rtl_cell_libs [list \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set macro_libs [list \
    $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeram_256x64.lib \
    $lib_dir/fakeregfile_128x64.lib]
set all_libs [concat $logic_libs [list $flop_lib] $rtl_cell_libs $macro_libs]

foreach lib $all_libs {
    read_liberty -lib $lib
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

if {[file exists design.json]} {
    set channel [open design.json]
    set design [json::json2dict [read $channel]]
    close $channel
    set rtl_files [dict get $design files]
} else {
    set rtl_files [lsort [glob rtl/*.sv]]
}

read_slang --top mhc -G RANKS=$ranks --threads $threads {*}$rtl_files
hierarchy -check -top mhc
yosys proc

# ----------------------------------------------------------------------------
# Generic synthesis, flat
# ----------------------------------------------------------------------------

# A register declared with the keep attribute keeps its own flops. The
# attribute is copied from the register to its flop cells, because opt_merge
# folds registers with equal inputs into one and honours keep only on a cell.
setattr -set keep 1 a:keep {%ci:+[Q]} {t:$*dff*} %i

# Register outputs are kept until the flops are named, so that each flop
# takes its own register's name (u_cull.write_slot_q[0]_reg) and not the
# first alias left by flattening, such as a port of the module that it feeds.
setattr -set keep 1 -set register_output 1 {t:$*dff*} {%x:+[Q]} {t:*} %d

synth -top mhc -flatten -noabc
splitnets
yosys rename -wire -suffix _reg t:*DFF*
setattr -unset keep -unset register_output a:register_output
opt_clean -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# Only flops with a scan twin are allowed, so that every one can become an
# SDFHx1 at scan insertion. DFFHQx4 is the one that Yosys picks otherwise.
dfflibmap -liberty $flop_lib \
    -dont_use DFFHQx4_* \
    -dont_use DFFLQ* \
    -dont_use DFFASRHQNx1_* \
    -dont_use DHLx* \
    -dont_use DLLx*
opt_clean

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------

# No adder map: ABC builds adders and comparators from gates, which is faster
# at this clock than the kit's full and half adder cells. ABC buffers and
# sizes for a BUFx2 driver and a load of four BUFx2 inputs.
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

setundef -zero

# The xp and x1p cells are the kit's bar against pin congestion
set abc_args [list -D 1066 -constr $constraint_file \
    -dont_use *x1p*_ASAP7* \
    -dont_use *xp*_ASAP7*]
foreach lib $logic_libs {
    lappend abc_args -liberty $lib
}
abc {*}$abc_args
opt_clean -purge

# ----------------------------------------------------------------------------
# Ties and buffers
# ----------------------------------------------------------------------------

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# insbuf takes the connections in an order that changes from run to run, so
# its buffers are named after the wires that they drive.
yosys rename -wire t:BUFx2_ASAP7_75t_L
opt_clean -purge
check -assert

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set stat_args {}
foreach lib $all_libs {
    lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
