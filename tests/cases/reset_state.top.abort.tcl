# expect FAIL output mac_out_valid:
# the link transmitter's abort flag loses its reset, and both the fill and the pop of
# mac_out_valid are built from it
connect [cell u_mac.u_tx.abort*] RESET_B 1'b1
