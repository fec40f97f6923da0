# the fabric reset synchronizer alone out of test mode, so its reset ignores the pin there
/^ *grc_reset_sync u_fabric_reset_sync ($/,/^ *);$/s/^\( *\.test_mode *\)(test_mode)/\1(1'b0)/
