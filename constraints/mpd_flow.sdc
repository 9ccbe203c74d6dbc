# ============================================================================
# mpd_flow.sdc    layout repair constraints, functional and shift together
# ============================================================================

# Times in ps, capacitance in fF.

# The layout flow repairs both modes in one session. Neither test control is
# held, so scan_clk reaches every tree through the test clock muxes beside
# the functional clocks, and hold repair sees the shift paths between trees.
# Sign-off times each mode on its own constraints.

# ============================================================================
# Clocks
# ============================================================================

# The speed grade sets the core period (MPD_CORE_PERIOD, in ps), and the
# setup uncertainty stays at 3% of it.
set core_period [expr {[info exists ::env(MPD_CORE_PERIOD)] ? $::env(MPD_CORE_PERIOD) : 952}]
set core_setup_uncertainty [expr {round($core_period * 0.3) / 10.0}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name qe_clk   -period 800   [get_ports qe_clk]
create_clock -name apb_clk  -period 5000  [get_ports apb_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 24   [get_clocks qe_clk]
set_clock_uncertainty -setup 150  [get_clocks apb_clk]
set_clock_uncertainty -setup 300  [get_clocks scan_clk]
set_clock_uncertainty -hold  8    [get_clocks {core_clk qe_clk apb_clk scan_clk}]

# test_mode selects scan_clk or the functional clock at each mux, so scan_clk
# never runs with the functional clocks.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks {core_clk qe_clk apb_clk}]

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
# Functional port budgets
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
# Asynchronous and scan pins
# ============================================================================

# Reset pins are launched on their own clock, and scan inputs on core_clk,
# as in functional mode. The period stands in for the functional bounds,
# which would also cover the tester budgets below.
set scan_inputs [get_ports scan_in[*]]
set_input_delay  {*}$core_edge -max 0 [get_ports core_rst_n]
set_input_delay  {*}$core_edge -min 0 [get_ports core_rst_n]
set_input_delay  {*}$qe_edge   -max 0 [get_ports qe_rst_n]
set_input_delay  {*}$qe_edge   -min 0 [get_ports qe_rst_n]
set_input_delay  {*}$apb_edge  -max 0 [get_ports apb_rst_n]
set_input_delay  {*}$apb_edge  -min 0 [get_ports apb_rst_n]
set_input_delay  {*}$core_edge -max 0 $scan_inputs
set_input_delay  {*}$core_edge -min 0 $scan_inputs

# ============================================================================
# Tester port budgets
# ============================================================================

# In shift mode the tester drives and strobes every data pin on scan_clk,
# with 4 ns of the 10 ns cycle outside the block on each side. scan_out has
# no functional budget.
#
# The constraints are read again once the tree is built. A budget added to
# a functional one is replaced together with it, but a port without a
# functional budget must not take -add_delay, or the budget without a
# reference pin from the first reading stays beside the new one.
set scan_edge      [at_mean_arrival scan_clk]
set tester_only_outputs [get_ports {scan_out[*]}]
set shared_inputs  [concat $west_inputs [get_ports sq_ready] $south_inputs \
    [get_ports {core_rst_n qe_rst_n apb_rst_n}] $scan_inputs]
set shared_outputs [concat [get_ports tlp_ready] $east_outputs $south_outputs]
set_output_delay {*}$scan_edge -max 4000 $tester_only_outputs
set_output_delay {*}$scan_edge -min 0    $tester_only_outputs
set_input_delay  {*}$scan_edge -max 4000 -add_delay $shared_inputs
set_input_delay  {*}$scan_edge -min 0    -add_delay $shared_inputs
set_output_delay {*}$scan_edge -max 4000 -add_delay $shared_outputs
set_output_delay {*}$scan_edge -min 0    -add_delay $shared_outputs

# ============================================================================
# Clock domain crossings
# ============================================================================

# The functional clocks are asynchronous, and every crossing passes a
# synchronizer or is qualified by one. Each direction is bounded by the
# shorter period of its two clocks, and hold between the clocks is not
# checked. In shift mode the same paths run on scan_clk and keep hold.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks qe_clk]
set_false_path -hold                    -from [get_clocks core_clk] -to [get_clocks qe_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks qe_clk]   -to [get_clocks core_clk]
set_false_path -hold                    -from [get_clocks qe_clk]   -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_false_path -hold                    -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold                    -from [get_clocks core_clk] -to [get_clocks apb_clk]
