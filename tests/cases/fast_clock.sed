# Bad input for flat timing: the functional clock at 6 ns, which no path of the design meets
s/create_clock -name trig_clk -period 13.333/create_clock -name trig_clk -period 6.0/
