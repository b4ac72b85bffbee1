# ============================================================================
# flow.sdc : both modes for implementation
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 8.51 [get_ports clk_core]

# clk_axi is clk_core divided by two in the chip's clock generator, with its
# rising edges on every other clk_core edge at the pins, so both are timed together.
create_clock -name clk_axi -period 17.02 -waveform {0.0 8.51} [get_ports clk_axi]

create_clock -name clk_pix -period 20.0 [get_ports clk_pix]

set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.50 [get_clocks clk_axi]
set_clock_uncertainty -hold  0.05 [get_clocks clk_axi]
set_clock_uncertainty -setup 0.60 [get_clocks clk_pix]
set_clock_uncertainty -hold  0.05 [get_clocks clk_pix]

# Paths between the core and AXI clocks carry the larger AXI jitter.
set_clock_uncertainty -setup 0.50 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 0.50 -from [get_clocks clk_axi]  -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The flow times the functional clocks with scan_en and scan_mode left free,
# so that one analysis also holds the shift paths: scan inputs, the reset
# bypass and the gates' test enables. The sign-off modes hold both pins by
# case analysis. Both are timed from the core clock's mean arrival, which
# gives their nets a buffer tree sized for the period.
set scan_controls [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {rec_valid rec_data[*]}]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_pix: pixel port
# ----------------------------------------------------------------------------
set pix_inputs [get_ports {pix_valid pix_data[*] pix_chan[*] pix_sol pix_eol}]
set pix_clock  [at_mean_arrival clk_pix]
set_input_delay {*}$pix_clock -max 8.0 $pix_inputs
set_input_delay {*}$pix_clock -min 0.0 $pix_inputs

# ----------------------------------------------------------------------------
# clk_axi: AXI4-Lite and interrupt
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]
set axi_clock   [at_mean_arrival clk_axi]
set_input_delay  {*}$axi_clock -max 7.7 $axi_inputs
set_input_delay  {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 7.7 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# ----------------------------------------------------------------------------
# clk_core: record port
# ----------------------------------------------------------------------------
set rec_outputs [get_ports {rec_valid rec_data[*]}]
set core_clock  [at_mean_arrival clk_core]
set_output_delay {*}$core_clock -max 3.8 $rec_outputs
set_output_delay {*}$core_clock -min 0.0 $rec_outputs
set_input_delay  {*}$core_clock 0.0 $scan_controls

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Resets may fall at any time and are sampled by a synchronizer in
# every domain that they clear, so the pins are bounded instead of timed to
# a clock. With scan_mode free the bound also covers the synchronizers'
# bypass, as the shift mode does.
set reset_inputs [get_ports {rst_core_n rst_axi_n rst_pix_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The synchronizers' first stages take the pins on their data inputs, which
# the timer counts as unconstrained without a launching clock. The input
# delay gives them one, and the bound above still decides every path.
set_input_delay 0.0 -clock clk_core $reset_inputs

# ----------------------------------------------------------------------------
# clk_pix to and from the core
# ----------------------------------------------------------------------------
# The pixel FIFO is the only path between clk_pix and clk_core: Gray pointers
# through two-stage synchronizers, and words read only once the pointer that
# covers them has been synchronized. The bound keeps the pointer skew within one core cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 5 shift on clk_core, chain 6 on clk_axi and chain 7 on clk_pix.
# The ports keep the tester's 20 ns of the shift mode.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_clock -max 20.0 $core_scan_in
set_input_delay  {*}$core_clock -min 0.0  $core_scan_in
set_output_delay {*}$core_clock -max 20.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0  $core_scan_out
set_input_delay  {*}$axi_clock  -max 20.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$axi_clock  -min 0.0  [get_ports {scan_in[6]}]
set_output_delay {*}$axi_clock  -max 20.0 [get_ports {scan_out[6]}]
set_output_delay {*}$axi_clock  -min 0.0  [get_ports {scan_out[6]}]
set_input_delay  {*}$pix_clock  -max 20.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$pix_clock  -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$pix_clock  -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$pix_clock  -min 0.0  [get_ports {scan_out[7]}]

# Shift paths keep their hold at every period, while their setup belongs to
# the 50 ns shift clock, which the sign-off's shift mode times.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
