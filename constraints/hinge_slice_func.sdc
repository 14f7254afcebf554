# ============================================================================
# hinge_slice_func.sdc : functional mode constraints
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 941  [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 28  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift has its own mode, so scan_en stays low in functional operation
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they are derated twice as far
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports m_axis_*]

# ----------------------------------------------------------------------------
# Stream interfaces (clk)
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*]}]
set_input_delay  {*}$outside -max 380 $stream_inputs
set_input_delay  {*}$outside -min 0   $stream_inputs

set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*]}]
set_output_delay {*}$outside -max 470 $stream_outputs
set_output_delay {*}$outside -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# Register ring (ring_clk)
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay  {*}$ring_outside -max 2250 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -max 2250 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chain 0 opens with the ring_clk flops, every chain ends on clk flops
set_input_delay  {*}$ring_outside -max 300 [get_ports {scan_in[0]}]
set_input_delay  {*}$ring_outside -min 0   [get_ports {scan_in[0]}]

set clk_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$outside -max 300 $clk_scan_inputs
set_input_delay  {*}$outside -min 0   $clk_scan_inputs

set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the pins and enter a sync_2ff in each
# clock domain. rst_n also clears m_axis_tvalid through a gate at the port,
# which a receiver at the top samples with clk, so rst_n is a clk input with
# a budget from the mean clock arrival, like the stream inputs: a fall
# launched at a clk edge by a register at the top, 100 ps before the pin,
# reaches the receiver by the next edge, the edge at which the
# synchronizer's first stage takes it. ring_rst_n starts at ring_clk's
# source, so that a top may drive it from any clock or none.
set_input_delay  {*}$outside -max 100 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]
set_input_delay  0 -clock ring_clk    [get_ports ring_rst_n]

set resets      [get_ports {rst_n ring_rst_n}]
set reset_sinks [all_registers -data_pins]
# Asynchronous reset into the synchronizers: bound the wire to one clk
# period. The bound ignores clock latency, which would also drop the
# reference arrival that the output budget of m_axis_tvalid counts from, so
# it ends at register pins, and the path from rst_n to m_axis_tvalid is a
# clk path, timed for setup and hold. The input budget keeps its reference
# arrival under the bound.
set_max_delay -ignore_clock_latency 941 -from $resets -to $reset_sinks
# The synchronizers take the reset at any phase, so hold is not checked
set_false_path -hold -from $resets -to $reset_sinks

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# Configuration crosses in the FIFO's Gray pointers and data words, which
# are read only after two synchronizer stages. Bound them to one clk period
# so that the pointer bits arrive together, and drop hold.
set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The read pointer returns to ring_clk through the same kind of synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
