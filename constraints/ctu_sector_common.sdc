# ctu_sector margins and port budgets, on the clock of the mode that sources this file ($mode_clock)

# Margins
set_clock_uncertainty -setup 0.4 [get_clocks $mode_clock]
set_clock_uncertainty -hold 0.05 [get_clocks $mode_clock]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port groups
set camera_inputs [get_ports {trg_valid[*] trg_data[*] tag_ready[*]}]
set camera_outputs [get_ports {trg_ready[*] tag_valid[*] tag_data[*]}]
set spine_inputs [get_ports {mrg_ready tq_valid tq_data[*] ring_in_valid ring_in_data[*] rst_n}]
set spine_outputs [get_ports {mrg_valid mrg_data[*] mrg_free tq_ready ring_out_valid ring_out_data[*] scan_out[*]}]

# Drivers and loads at the boundary
# The H-tree reaches clk from a clkbuf_16 beside the pin, which gives the sector's root buffer 0.10 ns of
# slew at ss and 0.05 ns at ff in flat timing. A clkbuf_8 at the pin, with the sector's own wire to that
# buffer, gives it 0.13 and 0.05 ns, the slightly slower edge on the safe side. No source latency is set:
# the port budgets count from the mean arrival at the registers, and the timing views' arcs from the clk
# pin, so the H-tree's delay cancels in every check here and the top adds it itself.
# The camera outputs see the top's port buffer 20 um away. The spine, ring and scan outputs drive up to
# 1.5 mm of the top's met3 and met4 (about 0.3 pF), and are timed against that load.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.015 $camera_outputs
set_load 0.3 $spine_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $mode_clock]

# Camera trigger and tag links
# The top gives its camera ports 6.0 ns outside in func and 10.0 ns in the test modes, and keeps 0.5 ns of
# its own for the port buffer and wire; the mode sets camera_budget to the sum. The top's delay counts from
# its reference register's late arrival, while the sector's registers capture on their early one, so the
# H-tree's OCV and the gap between that register and this sector's mean come on top at the inputs: 0.46 ns
# at ss in flat timing, 6.79 ns in all. The inputs therefore get 0.4 ns more, and a minimum of -0.1 ns,
# since the reference register arrives up to 0.08 ns before the mean at ff.
set_input_delay {*}$outside -max [expr {$camera_budget + 0.4}] $camera_inputs
set_input_delay {*}$outside -min -0.1 $camera_inputs
set_output_delay {*}$outside -max $camera_budget $camera_outputs
set_output_delay {*}$outside -min 0.0 $camera_outputs

# Spine links, register ring, scan chains and reset
# These run between registers of two partitions whose clocks share only the H-tree's centre. Inputs get 8.0 ns
# outside and outputs 9.0 ns, since the ring input, the merge's ready and the reset tree pass logic inside the
# sector. The negative minimum input delay makes the sector carry the hold delay for the tap difference and
# OCV on its own inputs. The outputs hold 0.1 ns past the mean, since sector 3's ring output needed 0.05 ns
# for the ring master's register at ff in flat timing.
set_input_delay {*}$outside -max 8.0 $spine_inputs
set_input_delay {*}$outside -min -0.4 $spine_inputs
set_output_delay {*}$outside -max 9.0 $spine_outputs
set_output_delay {*}$outside -min -0.1 $spine_outputs

# Merge ready, ring input and reset
# The top drives these from a register over a long buffered net, which reaches the pin no earlier than
# 0.2 ns after the sector's mean at ff in every context (0.21 ns for mrg_ready, 0.20 for ring_in and
# 0.74 for rst_n in the flat top's port budgets of run record 029), so the top carries their hold
# allowance. With -0.4 ns here the sector's hold repair put up to 3.5 ns of delay cells into its reset
# tree, which the test modes' 10 ns bound from trig_rst_n also crosses. mrg_ready arrives at most 1.9 ns
# after the mean at ss and gets 4.0 ns outside, which leaves the merge tree 8.9 ns inside.
set_input_delay {*}$outside -max 4.0 [get_ports mrg_ready]
set_input_delay {*}$outside -min 0.0 [get_ports {mrg_ready ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -min 0.4 [get_ports rst_n]

# Tag queue link
# The top drives tq_valid and tq_data from its tag queue registers, which reached the pin no earlier than
# 0.08 ns after the sector's mean at ff in the flat top's port budgets of run record 036. With -0.4 ns the
# sector's hold padding on these inputs fed 32 head registers through weak delay buffers, which missed hold
# by 0.22 ns under the crosstalk estimate and could not be padded further without setup. They get -0.1 ns,
# as the camera inputs do, and the flat port budgets check that the top meets it.
set_input_delay {*}$outside -min -0.1 [get_ports {tq_valid tq_data[*]}]

# Scan inputs
# Sector 0's scan_in comes from the top's scan_in ports, with 10.0 ns outside in the test modes and the
# top's wire across the bottom band on top of it; the mode sets scan_in_budget.
set_input_delay {*}$outside -max $scan_in_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.4 [get_ports {scan_in[*]}]

# Test mode
# scan_mode selects clocks and resets at the top and reaches no register here; it gets a budget so that
# every input stays constrained.
set_input_delay {*}$outside -max 8.0 [get_ports scan_mode]
set_input_delay {*}$outside -min -0.4 [get_ports scan_mode]
