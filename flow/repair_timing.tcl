# setup with scan enable held low, as in functional mode: left free, its 7,000 loads at the core period
# hold the worst slack at -450 ps and stop the repair there
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin $setup_margin -verbose
unset_case_analysis [get_ports scan_enable]

# hold with scan enable free, so that shift paths are repaired too
unset_dont_use $hold_cells
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
repair_timing -hold -hold_margin $hold_margin -verbose
unset_clock_uncertainty -hold $macro_clock_pins
set_dont_use $hold_cells
