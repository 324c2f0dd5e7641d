# Bad input for the port budget report: the merged stream's outputs allowed 3.0 ns outside, less than the top takes
/^name = "mrg_\*"/,/^against/s/^output_ns = \[-0\.1, 9\.0\]/output_ns = [-0.1, 3.0]/
