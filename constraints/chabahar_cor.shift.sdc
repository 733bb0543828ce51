# chabahar_cor, scan shift mode (ps, fF)

# clocks
# Both clocks run at 100 MHz for shifting, rising together.
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram_256x64 has a typical view only, so its own delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Shifting: scan_en selects SI on every scan flop and holds the clock gates
# open; test_mode takes the resets straight from the pins, past their
# synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads, as in functional mode
# Inputs come from the chip's own cells next to the block, taken as BUFx4;
# the clocks from the chip's clock buffers, taken as BUFx8, the strongest
# that the limits allow.
set core_inputs [get_ports {x_* y_* integ_strobe}]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [concat [get_ports s_axi_* -filter "direction == output"] [get_ports irq]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]
# An output drives a chip cell a short wire away: 4 fF with its pin.
set_load 4 [all_outputs]
# An input pin sees its own short wire outside the block, 2 fF.
set_load 2 [all_inputs]

# port budgets from the mean clock arrival, about a third of the period
# outside on each side
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# scan chains 0 to 6 on core_clk, chain 7 on axi_clk
set_input_delay {*}$core_outside -max 3500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 3500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axi_outside -max 3500 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max 3500 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[7]}]

# functional ports, held still while shifting but timed all the same
set_input_delay {*}$core_outside -max 3500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$axi_outside -max 3500 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 3500 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# resets
# rst_n and axi_rst_n are asynchronous. With test_mode high they reach every
# register's reset logic straight from the pins as well as the synchronizers'
# first stages: one shift period bounds them, and hold has no meaning for an
# asynchronous edge.
# Each pin is given its domain's clock only so that the synchronizers' first
# stages count as timed endpoints; the maximum delay overrides the period.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
