# ============================================================================
# shift.sdc : scan shift mode at 20 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives every clock at 20 MHz with aligned edges. No chain mixes
# domains, so only the shift paths of each domain and the memory pins are timed.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_axi  -period 50.0 [get_ports clk_axi]
create_clock -name clk_pix  -period 50.0 [get_ports clk_pix]

set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.50 [get_clocks clk_axi]
set_clock_uncertainty -hold  0.05 [get_clocks clk_axi]
set_clock_uncertainty -setup 0.60 [get_clocks clk_pix]
set_clock_uncertainty -hold  0.05 [get_clocks clk_pix]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift: every flip-flop takes its scan input, every clock gate is open and
# the reset synchronizers pass the reset pins straight through.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
# clk_core: chains 0 to 5, controls and record port
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en scan_mode}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] rec_valid rec_data[*]}]
set core_clock   [at_mean_arrival clk_core]
set_input_delay  {*}$core_clock -max 20.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_inputs
set_output_delay {*}$core_clock -max 20.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0  $core_outputs

# ----------------------------------------------------------------------------
# clk_axi: chain 6, AXI4-Lite and interrupt
# ----------------------------------------------------------------------------
set axi_inputs  [concat [get_ports {scan_in[6]}] [get_ports -filter "direction == input" s_axi_*]]
set axi_outputs [concat [get_ports {scan_out[6]}] [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]
set axi_clock   [at_mean_arrival clk_axi]
set_input_delay  {*}$axi_clock -max 20.0 $axi_inputs
set_input_delay  {*}$axi_clock -min 0.0  $axi_inputs
set_output_delay {*}$axi_clock -max 20.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0  $axi_outputs

# ----------------------------------------------------------------------------
# clk_pix: chain 7 and pixel port
# ----------------------------------------------------------------------------
set pix_inputs  [get_ports {scan_in[7] pix_valid pix_data[*] pix_chan[*] pix_sol pix_eol}]
set pix_outputs [get_ports {scan_out[7]}]
set pix_clock   [at_mean_arrival clk_pix]
set_input_delay  {*}$pix_clock -max 20.0 $pix_inputs
set_input_delay  {*}$pix_clock -min 0.0  $pix_inputs
set_output_delay {*}$pix_clock -max 20.0 $pix_outputs
set_output_delay {*}$pix_clock -min 0.0  $pix_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The reset pins reach every flip-flop of their domains through the
# synchronizer bypass, and rst_core_n and rst_pix_n reach the pixel and core
# domains both. The tester holds them released while shifting. Timed as
# inputs under the 20 ns port budget, each path launched for one domain and
# captured in an unrelated one would need a bound above the 8 ns that the
# specification allows a set_max_delay, so the pins keep the 8 ns bound of
# the functional mode, and the flow meets it on the bypass too.
set reset_inputs [get_ports {rst_core_n rst_axi_n rst_pix_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The synchronizers' first stages take the pins on their data inputs, which
# the timer counts as unconstrained without a launching clock. The input
# delay gives them one, and the bound above still decides every path.
set_input_delay 0.0 -clock clk_core $reset_inputs

# ----------------------------------------------------------------------------
# Between the clocks
# ----------------------------------------------------------------------------
# Shifting passes no data between clocks: no chain mixes clock domains, and
# with scan_en high no flip-flop takes its functional input. The paths
# between the domains are bounded as the functional crossings are, and
# their hold is not timed in this mode.
set clocks {clk_core clk_axi clk_pix}
foreach from $clocks {
    foreach to $clocks {
        if {$from ne $to} {
            set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}
