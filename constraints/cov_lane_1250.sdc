# Coverage lane constraints of the 1.25 GHz grade, in ps and fF

# Mode
# Sign-off names the mode. The flow reads this file without one and then times
# the functional clock with scan_en left free, so that shift paths also get
# hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "cov_lane_1250.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# Core clock
if {$mode eq "shift"} {
  set clock_period 10000.0
} else {
  set clock_period 800.0
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Test control
# Functional mode holds scan_en at 0: every scan flop takes D and every clock
# gate follows its enable.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds scan_en at 1: every scan flop takes SI and every clock gate
# is open, so the chains shift through the whole lane.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
# Every lane port faces a register of the top across a repeated wire, and the
# top's repair puts a buffer next to the pin. A BUFx2 drives each input and one
# buffer input plus a short stub (4 fF) loads each output.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4.0 [all_outputs]
# The lane's timing views are written without the clock's driver, because a
# timing model would count it into every arc that the top then times.
if {![info exists ::env(LANE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# Port budgets
# Both ends of a lane port are registers clocked by clk, so each port path is
# one cycle split at the pin. The top keeps 450 ps outside: its clock to
# output (about 60 ps at the slow corner), up to 150 um of repeated M6/M7 wire
# from the dispatcher or to the merge (about 250 ps), uncertainty and margin.
# The lane keeps 350 ps for its pin to port register wire. Shift splits its
# 10 ns period in half, as the top does.
if {$mode eq "shift"} {
  set port_budget 5000.0
} else {
  set port_budget 450.0
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
