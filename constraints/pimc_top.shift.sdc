# ---------------------------------------------------------------------------
# pimc_top.shift.sdc  Top level, scan shift mode (ps, fF)
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester drives both clocks at 100 MHz from one source
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode holds scan enable and test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set data_inputs [get_ports {txref_in* cfr_dpd_in* rx_in* reg_req reg_we reg_addr* reg_wdata* scan_in* rst_n reg_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------------------
# Tester interfaces
# ---------------------------------------------------------------------------

# The tester strobes every pin at 30% of the shift period
# Chain 40 shifts on reg_clk, so its ports are strobed against reg_clk
set outside      [at_mean_arrival clk]
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
    lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$outside -max 3000 [concat [get_ports {txref_in* cfr_dpd_in* rx_in* rst_n}] $clk_scan_in]
set_input_delay  {*}$outside -min 0    [concat [get_ports {txref_in* cfr_dpd_in* rx_in* rst_n}] $clk_scan_in]
set_output_delay {*}$outside -max 3000 [concat [get_ports {cfr_dpd_out* rx_out*}] $clk_scan_out]
set_output_delay {*}$outside -min 0    [concat [get_ports {cfr_dpd_out* rx_out*}] $clk_scan_out]

set register_side [at_mean_arrival reg_clk]

set_input_delay  {*}$register_side -max 3000 [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n scan_in[40]}]
set_input_delay  {*}$register_side -min 0    [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n scan_in[40]}]
set_output_delay {*}$register_side -max 3000 [get_ports {reg_ack reg_rdata* scan_out[40]}]
set_output_delay {*}$register_side -min 0    [get_ports {reg_ack reg_rdata* scan_out[40]}]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# No chain crosses between clk and reg_clk. A path between the two clocks
# ends on a scan flop's D pin, which shift does not select, or on a
# synchronizer flop outside the chains, so hold between them is not timed
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# In shift mode test_mode is 1, and each reset synchronizer passes its reset
# pin straight to its output: its two flops drive nothing then, so removal
# at their asynchronous pins is not timed. Hold from rst_n and reg_rst_n to
# every other endpoint stays timed. Proved by tests/exceptions/run.sh: with
# test_mode tied to 1 the synchronizer reduces to a wire.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] \
    -to [get_pins {u_reset_tree.u_clk_reset_sync.stage*/RESETN u_reset_tree.u_reg_reset_sync.stage*/RESETN}]
