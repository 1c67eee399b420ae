source constraints/nlf_top.sdc

# every clock gate's test enable held at 1 on the gate itself, so that the gates pass no rising edge
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "is_clock_gate == 1" *] -filter "lib_pin_name == SE"]
