# expect FAIL chain 2: prefix seen after
# the thousandth flop of chain 2 is bypassed, so the chain is one flop short
connect [chain_cell 2 1001] SCD [pin_net [chain_cell 2 1000] SCD]
