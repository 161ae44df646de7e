# CLOCKS
create_clock -name clk -period 12.475 [get_ports clk]
create_clock -name ring_clk -period 25.000 [get_ports ring_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# MODE
# scan_en is a static pin, low in functional operation, so shift paths and the
# scan hold-off of the reset synchronizers are out of this mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SLEW
# The SRAM Liberty limits addr and wmask to 0.04 ns, the edge of its own table,
# which no cell meets. The design limit of 0.75 ns takes its place on those pins
# and is tighter than the kit's 1.5 ns, since the SRAM views are extrapolated
# beyond that table.
set_max_transition 0.750 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Hit inputs and candidate outputs
# Flat timing of both levels names the flop that the top's own run takes as its reference,
# since the mean over the banks' registers as well lies earlier and would move every budget.
if {[info exists ::flat_port_reference]} {
    set core_side [list -clock clk -reference_pin [get_pins $::flat_port_reference]]
} else {
    set core_side [at_mean_arrival clk]
}
set_input_delay {*}$core_side -max 5.600 [get_ports hit_*]
set_input_delay {*}$core_side -min 0.000 [get_ports hit_*]
set_output_delay {*}$core_side -max 6.200 [get_ports cand_*]
set_output_delay {*}$core_side -min 0.000 [get_ports cand_*]

# Ring
set ring_side [at_mean_arrival ring_clk]
set_input_delay {*}$ring_side -max 10.000 [get_ports ring_din*]
set_input_delay {*}$ring_side -min 0.000 [get_ports ring_din*]
set_output_delay {*}$ring_side -max 11.000 [get_ports ring_dout*]
set_output_delay {*}$ring_side -min 0.000 [get_ports ring_dout*]

# Scan ports carry no data in this mode, but once the chains are stitched they
# are register paths. Each gets 20% of its chain's clock outside, half its share
# in shift, because scan_in[0..15] run straight into a bank whose own budget for
# them is 6.3 ns and the pin-to-bank wire takes over 1 ns. Chains 0 to 18 run on
# clk, chain 19 on ring_clk.
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain < 19} {
        set side $core_side
        set budget [expr {0.2 * 12.475}]
    } else {
        set side $ring_side
        set budget [expr {0.2 * 25.0}]
    }
    set_input_delay {*}$side -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$side -min 0.000 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$side -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$side -min 0.000 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# Neither reset pin has a clock relation. The zero input delay only gives each
# port a clock for the checker, and the maximum delay bounds an assertion to
# one period of the pin's own domain. Removal is left to the synchronizers.

# Core reset, bounded by one clk period
# rst_n clears only the first synchronizer stage. The second stage takes the
# fall at the next clk edge, so the core's registers and gate enables enter
# reset just after an edge. The bound covers the pin to the first stage and
# its clear through to the second stage's input.
set_input_delay -clock clk 0.000 [get_ports rst_n]
set_max_delay -ignore_clock_latency 12.475 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Ring reset, bounded by one ring_clk period
# ring_rst_n clears both stages at once, and the second stage's clear reaches
# every register of the ring domain, which has no clock gate.
set_input_delay -clock ring_clk 0.000 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 25.000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a handshake through
# two-flop synchronizers, with address and data held from before the request
# until the acknowledge falls. One core period bounds each crossing, so the
# held words have settled before the synchronized request can sample them.
# Hold has no meaning between the two clocks.
set_max_delay -ignore_clock_latency 12.475 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 12.475 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
