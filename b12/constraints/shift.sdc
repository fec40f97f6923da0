# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# shift the scan chains
set_case_analysis 1 [get_ports scan_en]
# resets bypass their synchronizers under test
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] environment.sdc]
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# core ports, with scan chains 0 to 14
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[14:0] lr_valid lr_line_id lr_data lr_idle el_valid el_line_id el_vector_id el_last el_rec_valid el_rec_index el_rec_offset el_rec_size dr_ready}]
set core_outputs [get_ports {scan_out[14:0] lr_ready el_ready dr_valid dr_data dr_elem_valid dr_vector_id dr_group lf_valid lf_line_id vd_valid vd_vector_id}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fabric ports, with scan chain 15
set fabric_inputs [get_ports {hresetn scan_in[15] ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready}]
set fabric_outputs [get_ports {scan_out[15] ahb_hreadyout ahb_hrdata ahb_hresp}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# resets
# The tester holds rst_n and hresetn steady while it shifts, and with test_mode at 1 they pass the
# synchronizers to every flip-flop's functional input, which the scan enable has deselected. Bound them to
# one shift period and check no hold.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

set crossing_bound 10000
source [file join [file dirname [info script]] crossings.sdc]
