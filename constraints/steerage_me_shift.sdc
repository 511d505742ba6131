# Steerage-ME, mode shift: scan shift at 100 MHz (ps, fF)

# clk
create_clock -name clk -period 10000 [get_ports clk]

# ctl_clk: scan_en holds the control clock gate open, so the control
# registers shift on every edge of clk
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 3} \
    [get_pins u_ctl_clock_gate/u_icg/GCLK]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation at the slow corner
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Test controls
# Shift selects the scan inputs of every flip-flop, and test_mode takes the
# resets straight from their ports, past the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port at 40% of the period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

proc port_budget {clock budget pattern} {
    foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$clock -max $budget $port
            set_input_delay {*}$clock -min 0 $port
        } else {
            set_output_delay {*}$clock -max $budget $port
            set_output_delay {*}$clock -min 0 $port
        }
    }
}

foreach pattern {win_* cur_* ivec_* dec_* pred_* ctl_clk_en rst_n ctl_rst_n scan_* test_mode} {
    port_budget $core 4000 $pattern
}
port_budget $control 4000 s_axi_*
