# expect FAIL output cfg_req_ready:
# the configuration port's busy flag loses its reset, and cfg_req_ready is built from it
connect [cell u_config.busy*] RESET_B 1'b1
