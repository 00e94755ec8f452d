# Tile synthesis with gatesyn

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set lib_dir $::env(ASAP7_LIB_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, RVT first so that flops and clock buffers come in RVT
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Bar flops without a scan twin, so every register becomes an RVT DFFHQN
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Price leakage so that SLVT goes only where time needs it
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Keep registers by name and polarity for the register checks of sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep hardened blocks as black boxes, timed by their Liberty where it is given
set rtl_options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        lappend rtl_options -blackbox $module
    }
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
    foreach lib $::env(SYNTH_MACRO_LIBS) {
        read_liberty $lib
    }
}

# Name the bits of unpacked arrays by first index and bit, as the RTL reader
# of sign-off does. By element, a one-bit array such as select_first[row][column]
# gets names that stand for other elements there.
read_rtl -top $top -arrays bits {*}$rtl_options {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results
report_cell_usage -flat
report_checks -path_count 5
write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/$top.registers.tsv
