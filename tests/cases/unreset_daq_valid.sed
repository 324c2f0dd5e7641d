# Bad input for the four-state reset check: the event store without the reset of daq_valid
/^ *daq_valid <= 1'b0;$/d
