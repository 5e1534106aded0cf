# Drive, load and derates of bbrx

# Port drivers and loads as the chip's neighbours give them
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Derate cells and nets by 5% both ways
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
