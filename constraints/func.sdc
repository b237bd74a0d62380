# rq_decoder functional mode

# Core clock
# The speed grade sets the core period in ps: 833 for the specification's grade and 769 for grade
# 1300. The flow's settings and each sign-off configuration's func mode give it as CORE_PERIOD_PS;
# without it the constraints stop. Port budgets stay in ps whatever the grade.
set core_period $::env(CORE_PERIOD_PS)
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "CORE_PERIOD_PS must be a period in ps, not '$core_period'"
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test controls
# Hold scan and the test bypasses off: functional mode never shifts.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the SRAM derate to 10%, because the macros come with a typical view only.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Input stream
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay {*}$core_outside -max 333 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 333 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Output stream
set_input_delay {*}$core_outside -max 417 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set stream_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$core_outside -max 417 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out

# APB and interrupt
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_outside -max 2500 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 2500 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# Scan ports
# Give the chain ports half of their chain's period, rounded up to a whole ps. They carry no data
# in this mode, but the chain ends stay timed, and chain 15 is the pclk chain.
set core_scan_half [expr {int(ceil($core_period / 2.0))}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $core_scan_half $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_half $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Asynchronous resets
# Each reset input feeds a reset synchronizer in both domains. Bound it to one period of the
# domain that it enters and drop its hold check, because the assertion is asynchronous and
# the release is retimed by the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks pclk]
set_false_path -hold -from [get_ports presetn]

# Crossings from pclk to clk
# Bound the start request, the done acknowledge and the reset handshake into the core
# synchronizers to one core period, and drop hold, because the clocks are asynchronous.
set core_sync_inputs [get_pins {u_ctrl.*u_stage0/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to $core_sync_inputs
set_false_path -hold -from [get_clocks pclk] -to $core_sync_inputs

# Bound the configuration registers into the core to one core period, and drop hold. The APB
# side holds them stable from the start request until its acknowledge, so the core samples
# them only after its synchronizer has seen the request.
set config_registers [get_cells {u_apb.cfg_*}]
set_max_delay $core_period -ignore_clock_latency -from $config_registers -to [get_clocks clk]
set_false_path -hold -from $config_registers -to [get_clocks clk]

# Crossings from clk to pclk
# Bound the start acknowledge, the done request, the busy level and the core reset level into
# the APB synchronizers to one APB period, and drop hold.
set apb_sync_inputs [get_pins {u_apb.*u_stage0/D}]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to $apb_sync_inputs
set_false_path -hold -from [get_clocks clk] -to $apb_sync_inputs

# Bound the result and status registers into the APB side to one APB period, and drop hold.
# The core holds them stable from its done request until the acknowledge.
set status_registers [get_cells {u_ctrl.status_*}]
set_max_delay 5000 -ignore_clock_latency -from $status_registers -to [get_clocks pclk]
set_false_path -hold -from $status_registers -to [get_clocks pclk]
