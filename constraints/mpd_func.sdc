# ============================================================================
# mpd_func.sdc    functional mode constraints
# ============================================================================

# Times in ps, capacitance in fF.

# ============================================================================
# Clocks
# ============================================================================

# The speed grade sets the core period (MPD_CORE_PERIOD, in ps), and the
# setup uncertainty stays at 3% of it.
set core_period [expr {[info exists ::env(MPD_CORE_PERIOD)] ? $::env(MPD_CORE_PERIOD) : 952}]
set core_setup_uncertainty [expr {round($core_period * 0.3) / 10.0}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name qe_clk   -period 800  [get_ports qe_clk]
create_clock -name apb_clk  -period 5000 [get_ports apb_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 24   [get_clocks qe_clk]
set_clock_uncertainty -setup 150  [get_clocks apb_clk]
set_clock_uncertainty -hold  8    [get_clocks {core_clk qe_clk apb_clk}]

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds both test controls low: the test clock muxes pass the
# functional clocks and every scan flop takes its data input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# West: TLP ingress on core_clk
set core_edge   [at_mean_arrival core_clk]
set west_inputs [get_ports {tlp_valid tlp_sop tlp_eop tlp_hdr[*] tlp_pfx_valid tlp_pfx[*] tlp_data[*]}]
set_input_delay  {*}$core_edge -max 380 $west_inputs
set_input_delay  {*}$core_edge -min 0   $west_inputs
set_output_delay {*}$core_edge -max 430 [get_ports tlp_ready]
set_output_delay {*}$core_edge -min 0   [get_ports tlp_ready]

# East: submission port on qe_clk
set qe_edge      [at_mean_arrival qe_clk]
set east_outputs [get_ports {sq_valid sq_data[*] sq_queue[*] sq_level[*]}]
set_input_delay  {*}$qe_edge -max 400 [get_ports sq_ready]
set_input_delay  {*}$qe_edge -min 0   [get_ports sq_ready]
set_output_delay {*}$qe_edge -max 440 $east_outputs
set_output_delay {*}$qe_edge -min 0   $east_outputs

# South: APB and interrupt on apb_clk
set apb_edge      [at_mean_arrival apb_clk]
set south_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set south_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay  {*}$apb_edge -max 2500 $south_inputs
set_input_delay  {*}$apb_edge -min 0    $south_inputs
set_output_delay {*}$apb_edge -max 2500 $south_outputs
set_output_delay {*}$apb_edge -min 0    $south_outputs

# ============================================================================
# Asynchronous pins
# ============================================================================

# Reset pins are asynchronous and reach only the first stage of their own
# reset synchronizer. Each is launched on its own clock at the mean register
# arrival and bounded by one period of that clock, so the bound is timed and
# the first stage keeps an ordinary hold check.
set_input_delay  {*}$core_edge -max 0 [get_ports core_rst_n]
set_input_delay  {*}$core_edge -min 0 [get_ports core_rst_n]
set_input_delay  {*}$qe_edge   -max 0 [get_ports qe_rst_n]
set_input_delay  {*}$qe_edge   -min 0 [get_ports qe_rst_n]
set_input_delay  {*}$apb_edge  -max 0 [get_ports apb_rst_n]
set_input_delay  {*}$apb_edge  -min 0 [get_ports apb_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 800  -ignore_clock_latency -from [get_ports qe_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]

# Scan pins carry no functional data: scan_en=0 deselects the scan inputs of
# the flops, and scan_out only follows the last flop of a chain. The layout
# chooses a chain's clock domain, so every scan input is launched on
# core_clk. A core_clk chain head gets an ordinary hold check, and a qe_clk
# or apb_clk head is a crossing under the bounds of the last section. All are
# bounded by the shortest functional period so that they stay timed.
set scan_inputs [get_ports scan_in[*]]
set_input_delay  {*}$core_edge -max 0 $scan_inputs
set_input_delay  {*}$core_edge -min 0 $scan_inputs
set_max_delay 800 -ignore_clock_latency -from $scan_inputs
set_max_delay 800 -ignore_clock_latency -to   [get_ports scan_out[*]]

# ============================================================================
# Clock domain crossings
# ============================================================================

# core_clk, qe_clk and apb_clk are asynchronous. Every crossing passes a
# two-flop synchronizer or is data held stable and qualified by one. Each
# direction is bounded by the shorter period of its two clocks in place of a
# setup check, which keeps the bits of a Gray pointer within one step of
# each other, and hold between the clocks is not checked.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks qe_clk]
set_false_path -hold                    -from [get_clocks core_clk] -to [get_clocks qe_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks qe_clk]   -to [get_clocks core_clk]
set_false_path -hold                    -from [get_clocks qe_clk]   -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_false_path -hold                    -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold                    -from [get_clocks core_clk] -to [get_clocks apb_clk]
