# Bad input for the reset split check: the APB bridge's request is cleared only where the state goes back to
# APB_IDLE, as in release 1.5, and not in every cycle outside APB_REQUEST, so a request that a split leaves
# set in APB_IDLE stays set
/error_reg <= 1'b0;/{n;/request <= 1'b0;/d}
/apb_state <= APB_IDLE;/a\            request <= 1'b0;
