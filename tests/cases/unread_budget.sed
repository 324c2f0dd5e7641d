# Bad input for the port budget report: the tag queue's input budget written in words
/^name = "tq_\*"/,/^against/s/^input_ns = .*/input_ns = "8.0 ns before the edge"/
