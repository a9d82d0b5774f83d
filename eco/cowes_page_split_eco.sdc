# Page split on the base builder

# Port delays from the routed base at SS, with ideal clocks and some 60 ps
# for the wires of the change. The head select's buffer tree brings the
# base's bank write data late, the bank write buffers' own trees take about
# 230 ps after it, and the aligner's queue test comes later still. The
# aligner's span_valid reaches the change about 630 ps after the edge, so
# it must meet the queue test's correction in one or two gates. The
# routed stage times the change in place.
create_clock -name core_clk -period 1000 [get_ports clk]
set_input_delay 190 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 540 -clock core_clk [get_ports bank_data_base_*]
set_input_delay 640 -clock core_clk [get_ports span_valid_*]
set_input_delay 600 -clock core_clk [get_ports release_head_*]
set_input_delay 720 -clock core_clk [get_ports queue_ok_base_*]
set_output_delay 350 -clock core_clk [all_outputs]
set_output_delay 250 -clock core_clk [get_ports queue_ok_?]
set_output_delay 120 -clock core_clk [get_ports {read_ptr_d_? entry_valid_d_?}]

# The entry registers already drive the base's head select, so the change
# must buffer what it takes from them
set_driving_cell -lib_cell INVx1_ASAP7_75t_R [delete_from_list [all_inputs] [get_ports clk]]
set_max_fanout 8 [current_design]
