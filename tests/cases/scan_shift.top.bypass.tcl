# expect FAIL chain 17: prefix seen after
# the hundredth flop of the top's chain 17 is bypassed, so the chain is one flop short
connect [chain_cell 17 101] SCD [pin_net [chain_cell 17 100] SCD]
