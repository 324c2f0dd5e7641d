# Sector partition: limits from the Ashikaga-CTU requirements, sections 4 and 6 and 7.
# Port budgets of the partition follow from the top and stand in the project's own configuration.
kind = "block"
kit = "sky130hd"

# planned size 15,000 cells; the ceiling is twice that. The first synthesis
# counted 18,979 at FIFO_DEPTH 8 and the design holds 19,611 at depth 10,
# the least depth for the rated traffic, so the planned size is now about
# 19,600 cells and the ceiling stays where it was.
cells = 30000

# functional clock, 75 MHz
[[timing.clock]]
name = "trig_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# scan shift, 20 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# 3% per rail, shared out as 1.5% in the sector and 1.5% in the top
[limits]
ir_drop_pct = 1.5

# sectors route met1 to met4
[routing]
top_layer = "met4"
top_supply_layer = "met4"

# outline at RTL freeze: 465.06 x 930.12 um, which gives the 52% utilization
[[goal]]
figure = "die_area_um2"
max = 432600
