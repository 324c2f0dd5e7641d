# Bad input for the clock report and the hold-buffer check: limits below what the routed sector measures
TIGHT_INSERTION_LIMIT := 1.0
TIGHT_SKEW_LIMIT := 0.05
TIGHT_TAP_LIMIT := 0.0
TIGHT_HOLD_SHARE_LIMIT := 0.1
