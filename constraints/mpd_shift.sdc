# ============================================================================
# mpd_shift.sdc    scan shift mode constraints
# ============================================================================

# Times in ps, capacitance in fF.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds both test controls high: the three test clock muxes pass
# scan_clk to every tree and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Boundary and variation
# ============================================================================

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Tester pins
# ============================================================================

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# Every data pin, resets included, is driven or strobed by the tester on
# scan_clk. The chip's pads and test routing are given 4 ns of the 10 ns
# shift cycle on each side, which leaves the block 5.7 ns after uncertainty.
set scan_edge      [at_mean_arrival scan_clk]
set tester_inputs  [get_ports {
    core_rst_n tlp_valid tlp_sop tlp_eop tlp_hdr[*] tlp_pfx_valid tlp_pfx[*] tlp_data[*]
    qe_rst_n sq_ready
    apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
    scan_in[*]
}]
set tester_outputs [all_outputs]
set_input_delay  {*}$scan_edge -max 4000 $tester_inputs
set_input_delay  {*}$scan_edge -min 0    $tester_inputs
set_output_delay {*}$scan_edge -max 4000 $tester_outputs
set_output_delay {*}$scan_edge -min 0    $tester_outputs
