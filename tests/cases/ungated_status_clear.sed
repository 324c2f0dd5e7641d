# Bad input for the power change review: the sector STATUS gate left without its clearing write
s/(in_reset || ((status_set != 24'd0) || (write_strobe \&\& write_index == 6'd4)))/(in_reset || (status_set != 24'd0))/
