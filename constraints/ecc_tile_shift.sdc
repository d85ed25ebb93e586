# ECC tile, scan shift mode

source /opt/signoff/sdc.tcl

# Create the scan shift clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en high, so that every scan flip-flop loads its scan input and the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Group the ports by interface
set host_inputs [get_ports {host_cmd_valid host_cmd[*] host_wr_valid host_wr_data[*] host_wr_mask[*] host_rd_ready}]
set host_outputs [get_ports {host_cmd_ready host_wr_ready host_rd_valid host_rd_data[*] host_rd_status[*]}]
set phy_inputs [get_ports {phy_rd_valid phy_rd_cw[*]}]
set phy_outputs [get_ports {phy_cmd_valid phy_cmd[*] phy_wr_cw[*]}]
set csr_inputs [get_ports {csr_rsp_valid csr_rsp_data[*] csr_correct_en}]
set csr_outputs [get_ports {csr_req_valid csr_req_write csr_req_register[*] csr_req_data[*] csr_err_valid csr_err_uncorrectable csr_err_address[*]}]

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $host_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $phy_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $csr_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports rst_n]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in[*]}]
set_load 4 $host_outputs
set_load 3 $phy_outputs
set_load 3 $csr_outputs
set_load 3 [get_ports scan_out[*]]

# Count port budgets from the mean clock arrival at the tile's registers
set outside [at_mean_arrival scan_clk]

# Budget the scan chain ends against lock-up latches that open on the falling edge
set_input_delay {*}$outside -max 5500 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 5000 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 1000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Keep the functional budgets on the other ports
set_input_delay {*}$outside -max 470 $host_inputs
# The host inputs get 20 ps more hold than the budget's minimum of 0. Flat timing reads hold into
# the tile about 10 ps worse at FF than the quadrant does from this tile's views, because a view
# carries the tile's own clock insertion without the 5% derate, and the tiles' registers stand up
# to 12 ps after the top's. The tile's hold repair pads these short paths on its side.
set_input_delay {*}$outside -min -20 $host_inputs
set_output_delay {*}$outside -max 470 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs
set_input_delay {*}$outside -max 150 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 200 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs
set_input_delay {*}$outside -max 200 $csr_inputs
set_input_delay {*}$outside -min 0 $csr_inputs
set_output_delay {*}$outside -max 450 $csr_outputs
set_output_delay {*}$outside -min 0 $csr_outputs
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
