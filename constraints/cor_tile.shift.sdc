# cor_tile, scan shift mode (ps, fF)

# core clock, slowed to 100 MHz for shifting
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shifting: scan_en selects SI on every scan flop and holds the clock gates
# open, so the whole tile shifts on every edge.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads, as in functional mode
# Each data input comes straight across a channel from a neighbour's output
# buffer, taken as BUFx4. The clock comes from a buffer at a channel crossing,
# taken as BUFx8, the strongest that the limits allow.
set tile_inputs [get_ports {x_in[*] y_in[*] ctl_in[*] chain_in[*] scan_in[*] scan_en}]
set tile_outputs [get_ports {x_out[*] y_out[*] ctl_out[*] chain_out[*] scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $tile_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
# An output drives a neighbour's input buffer over at most 10 um of channel
# and a few um inside that tile: 2.5 fF of wire and the pin, 4 fF in all.
set_load 4 $tile_outputs
# An input pin sees the channel wire on its own side only, 2 fF.
set_load 2 $tile_inputs
set_load 2 [get_ports clk]

# tile-to-tile hops
# The scan hops between tiles are the same straight wires as in functional
# mode, with the same shares of the period: 330/941 of it for the sender and
# the channel, 613/941 for the channel and the receiver. Hold keeps the
# functional mode's -min of 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3500 [get_ports {x_in[*] y_in[*] ctl_in[*] chain_in[*] scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {x_in[*] y_in[*] ctl_in[*] chain_in[*] scan_in[*]}]
set_output_delay {*}$outside -max 6500 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
