# gatesyn script: slow-corner synthesis of the scan-ready netlist

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# Libraries: the slow corner, macros last. The RVT buffers are read only for the
# port driver named in the constraints.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

read_rtl -top $top -ignore_assertions {*}$env(SYNTH_SOURCES)

# Registers keep their names and the value of the source, so that the equivalence
# check and the sign-off comparison with the RTL can pair them. Constant and
# equal registers stay too, since that comparison does not follow merges.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n cfg_rst_n trst_n}

read_sdc -read_dir $env(SIGNOFF_DIR) $env(SYNTH_SDC)

# Instantiated clock gates stay, the always-enabled ones too.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
