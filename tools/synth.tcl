# Synthesis of rq_decoder

set top $::env(DESIGN)
set synth_dir $::env(SYNTH_DIR)
set unit_report [expr {[info exists ::env(UNIT_REPORT)] && $::env(UNIT_REPORT)}]
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
foreach lib [concat $::env(SLOW_LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Bar cells without a scan twin and free the one clock gate
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(CLOCK_GATE_CELL)

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate register enables with the kit's clock gate
# The output stream's pin registers and the input stream's word registers load on a stream
# handshake that arrives late in the cycle, so they keep their hold multiplexers.
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -except $::env(UNGATED_REGISTERS)

# Keep the units apart for the report run only
if {$unit_report} {
  set_keep_hierarchy {rqd_ingress rqd_tuple rqd_peel rqd_dense rqd_dispatch rqd_xbar rqd_engine rqd_bank rqd_egress rqd_ctrl rqd_apb_regs}
}

# Read the RTL with the engine count, and the functional constraints
read_rtl -top $top -parameter NUM_ENGINES=$::env(NUM_ENGINES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

synthesize

if {$unit_report} {
  report_cell_usage > $synth_dir/units.txt
  report_results > $synth_dir/units_results.txt
  exit
}

# Reports and netlist
report_results > $synth_dir/results.txt
report_cell_usage -flat > $synth_dir/cells.txt
report_checks -path_count 20 > $synth_dir/timing.txt
write_netlist -flat $::env(NETLIST)
