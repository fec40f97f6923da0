# choshi_grc_1200, functional mode: the clocks and port budgets of the grade's limits. The core clock is
# 833 ps; the core ports keep their share of the period (line response 65%: 542 ps; element list, credits
# 44%: 367 ps; drain, scan and resets 49.6%: 413 ps); the fabric clock, the register port and the
# uncertainties are release 1.x's.
# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# scan shift held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# reset bypass held off in functional mode
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] environment.sdc]
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# line response
set_input_delay {*}$core -max 542 [get_ports {lr_valid lr_line_id lr_data lr_idle}]
set_input_delay {*}$core -min 0 [get_ports {lr_valid lr_line_id lr_data lr_idle}]
set_output_delay {*}$core -max 542 [get_ports lr_ready]
set_output_delay {*}$core -min 0 [get_ports lr_ready]

# element list
set_input_delay {*}$core -max 367 [get_ports {el_valid el_line_id el_vector_id el_last el_rec_valid el_rec_index el_rec_offset el_rec_size}]
set_input_delay {*}$core -min 0 [get_ports {el_valid el_line_id el_vector_id el_last el_rec_valid el_rec_index el_rec_offset el_rec_size}]
set_output_delay {*}$core -max 367 [get_ports el_ready]
set_output_delay {*}$core -min 0 [get_ports el_ready]

# drain
set_input_delay {*}$core -max 413 [get_ports dr_ready]
set_input_delay {*}$core -min 0 [get_ports dr_ready]
set_output_delay {*}$core -max 413 [get_ports {dr_valid dr_data dr_elem_valid dr_vector_id dr_group}]
set_output_delay {*}$core -min 0 [get_ports {dr_valid dr_data dr_elem_valid dr_vector_id dr_group}]

# line-free and vector-done credits
set_output_delay {*}$core -max 367 [get_ports {lf_valid lf_line_id vd_valid vd_vector_id}]
set_output_delay {*}$core -min 0 [get_ports {lf_valid lf_line_id vd_valid vd_vector_id}]

# test controls and scan chains, chain 15 on the fabric clock
set_input_delay {*}$core -max 413 [get_ports {scan_en test_mode scan_in[14:0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[14:0]}]
set_output_delay {*}$core -max 413 [get_ports {scan_out[14:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[14:0]}]
set_input_delay {*}$fabric -max 413 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 413 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# register port
set_input_delay {*}$fabric -max 1000 [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready}]
set_output_delay {*}$fabric -max 1000 [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp}]

# resets
set_input_delay {*}$core -max 413 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 413 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
# rst_n and hresetn are asynchronous at the pins and, while test_mode is 0, reach only the first stage of their
# reset synchronizers. A change that comes within the port budget must be taken at the next edge, so that
# the reset takes effect at the third edge: the path is bounded to one period with both clock latencies
# counted, as a synchronous input is timed. No hold is checked, since a change that misses an edge is
# taken one edge later. hresetn also holds ahb_hreadyout high through logic, and that path is bounded
# to one fabric period in the same way.
set_max_delay 833 -from [get_ports rst_n] -to [get_pins u_core_reset_sync.stage_first*/D]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -from [get_ports hresetn] -to [get_pins u_fabric_reset_sync.stage_first*/D]
set_max_delay 2500 -from [get_ports hresetn] -to [get_ports ahb_hreadyout]
set_false_path -hold -from [get_ports hresetn]

set crossing_bound 833
source [file join [file dirname [info script]] crossings.sdc]
