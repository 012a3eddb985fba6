# SPEED GRADE
# Shift runs at 10 ns in either grade; only the crossing and reset bounds follow the grade's core period (ps).
# A speed_grade set ahead of this file, as in the hand-off views' SDCs, wins over the environment.
if {![info exists speed_grade]} {
  set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 800}]
}
array set grade_period {800 1250 1000 1000}
if {![info exists grade_period($speed_grade)]} {
  error "SPEED_GRADE $speed_grade is not a grade of this block (800, 1000)"
}
set core_period $grade_period($speed_grade)

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its own arcs take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# MODE
# Shift mode holds the scan enable high, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {lv_ready qp_valid qp_value* qp_slice* rq_valid rq_data* rq_last rq_slice*}]
set_load 10 [get_ports {bs_tvalid bs_tdata* bs_tkeep* bs_tlast bs_tid* bs_tuser*}]
set_load 4 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# CLK: RECONSTRUCTION PORTS, WEST
# The tester drives and strobes every port at half the shift period.
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 5000 [get_ports {lv_valid lv_data* qp_ready rq_ready}]
set_input_delay {*}$core -min 0 [get_ports {lv_valid lv_data* qp_ready rq_ready}]
set_output_delay {*}$core -max 5000 [get_ports {lv_ready qp_valid qp_value* qp_slice* rq_valid rq_data* rq_last rq_slice*}]
set_output_delay {*}$core -min 0 [get_ports {lv_ready qp_valid qp_value* qp_slice* rq_valid rq_data* rq_last rq_slice*}]

# CLK: BITSTREAM PORT, EAST
set_input_delay {*}$core -max 5000 [get_ports bs_tready]
set_input_delay {*}$core -min 0 [get_ports bs_tready]
set_output_delay {*}$core -max 5000 [get_ports {bs_tvalid bs_tdata* bs_tkeep* bs_tlast bs_tid* bs_tuser*}]
set_output_delay {*}$core -min 0 [get_ports {bs_tvalid bs_tdata* bs_tkeep* bs_tlast bs_tid* bs_tuser*}]

# CLK: SCAN PORTS
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# PCLK: APB PORTS, NORTH
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# PCLK: SCAN PORTS
# The last chain holds the pclk flops, so its ports are timed on pclk.
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# CROSSINGS BETWEEN CLK AND PCLK
# Every path between the clocks ends in a synchronizer or in a data register that a synchronized handshake enables.
# The bound of one core period keeps the captured word settled before the handshake arrives, and hold has no meaning across unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ASYNCHRONOUS RESETS
# Each reset input enters only its own two-flop reset synchronizer, so it is bounded like a crossing and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
