set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries: slow corner first, it sets the units; macros last
read_liberty $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library [concat $::env(SYNTH_CELL_LEF) $::env(SYNTH_MACRO_LEFS)]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# equal and constant registers stay, for the duplicated fanout registers and
# for the register-by-register check against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# optimised across module borders, but every cell keeps its unit's name
set_keep_hierarchy -all -across

# design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# placed wires took a 25-bit compare, built as a ripple chain for a loose
# clock, 1 ns past the period; a late derate 5% over the layout's keeps
# such chains short
set_timing_derate -late 1.10 -cell_delay

# clock gates stay even where an enable turns out constant
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $out/stages
report_results
report_cell_usage
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
