# crossing_bound is one period of the faster clock of the mode

# fabric to core
# The request enters the core through the two-flop synchronizer. Bound its wire to one period of the faster clock so that
# the synchronizer keeps its settling time, and check no hold across the asynchronous clocks.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_pins {u_csr.u_request_sync.stage_first*/D}]
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_csr.u_request_sync.stage_first*/D}]
# Address, write flag and write data are held while the request stands, and the core loads them two core
# edges after the synchronizer first samples the request. Bounded like the request, they settle a full
# period before they are used.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_ahb_slave.request_address* u_ahb_slave.request_write* u_ahb_slave.request_data*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ahb_slave.request_address* u_ahb_slave.request_write* u_ahb_slave.request_data*}] -to [get_clocks clk]

# core to fabric
# The acknowledge and the core's reset state enter the fabric domain through two-flop synchronizers,
# bounded like the request.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_pins {u_ahb_slave.u_acknowledge_sync.stage_first*/D u_ahb_slave.u_core_reset_sync.stage_first*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ahb_slave.u_acknowledge_sync.stage_first*/D u_ahb_slave.u_core_reset_sync.stage_first*/D}]
# Read data is held from the edge that raises the acknowledge until the request falls, and the fabric side
# loads it at the third fabric edge after the acknowledge rises at the earliest.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_csr.response_data*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_csr.response_data*}] -to [get_clocks hclk]
