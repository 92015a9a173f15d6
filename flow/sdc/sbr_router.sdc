# Router top constraints

# The flow reads this file without SIGNOFF_MODE and then leaves every test
# control free at the functional rates, so that repair sees the paths of all
# three modes at once.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift mbist}} {
  error "sbr_router.sdc: unknown mode $mode"
}

# Clocks
set clk_period 1000.0
set tck_period 20000.0
if {$mode eq "shift"} {
  set clk_period 5000.0
  set tck_period 5000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk tck}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Transition limit on every pin
# The partitions' views time each input with one setup and hold, whatever
# its edge, so repair must also keep the edges at partition pins within the
# cells' own 320 ps limit. A 370 um spine net reached u_bank3 at 898 ps.
set_max_transition 320 [current_design]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
if {$mode in {func mbist}} {
  # Test mode is off in functional use and in the at-speed march.
  set_case_analysis 0 [get_ports test_mode]
  # Scan shift is off in functional use and in the at-speed march.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # Scan runs in test mode. scan_en stays free so that both the shift paths
  # and the capture paths are timed.
  set_case_analysis 1 [get_ports test_mode]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set test [at_mean_arrival tck]

# Budget procedures
# The partitions' port budgets and the checks of the scan select
# (flow/sdc/port_budgets.tcl, flow/sdc/top_budgets.tcl). The flow reads this
# file from copies in its results folders and names the folder in
# SBR_SDC_DIR.
set sbr_sdc_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(SBR_SDC_DIR)] && $::env(SBR_SDC_DIR) ne ""} {
  set sbr_sdc_dir $::env(SBR_SDC_DIR)
}
source [file join $sbr_sdc_dir port_budgets.tcl]
source [file join $sbr_sdc_dir top_budgets.tcl]

# Functional ports
set ingress_inputs [get_ports {in_valid in_data* in_last in_empty* in_bearer* in_length*}]
set egress_outputs [get_ports {mn_valid mn_data* mn_last mn_empty* mn_bearer* mn_count* mn_offset*
                               sn_valid sn_data* sn_last sn_empty* sn_bearer* sn_count* sn_offset*}]
set feedback_inputs [get_ports {fb_valid fb_data*}]
set stream_outputs [get_ports {in_ready fb_ready}]
set egress_inputs [get_ports {mn_ready sn_ready}]
if {$mode eq "shift"} {
  set functional_inputs [concat $ingress_inputs $feedback_inputs $egress_inputs]
  set functional_outputs [concat $egress_outputs $stream_outputs]
  set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $functional_inputs
  set_input_delay {*}$core -min 0 $functional_inputs
  set_output_delay {*}$core -max [expr {0.45 * $clk_period}] $functional_outputs
  set_output_delay {*}$core -min 0 $functional_outputs
} else {
  # Ingress
  set_input_delay {*}$core -max 400 $ingress_inputs
  set_input_delay {*}$core -min 0 $ingress_inputs
  set_output_delay {*}$core -max 450 [get_ports in_ready]
  set_output_delay {*}$core -min 0 [get_ports in_ready]

  # MN and SN egress
  set_output_delay {*}$core -max 450 $egress_outputs
  set_output_delay {*}$core -min 0 $egress_outputs
  set_input_delay {*}$core -max 400 $egress_inputs
  set_input_delay {*}$core -min 0 $egress_inputs

  # Feedback
  set_input_delay {*}$core -max 500 $feedback_inputs
  set_input_delay {*}$core -min 0 $feedback_inputs
  set_output_delay {*}$core -max 450 [get_ports fb_ready]
  set_output_delay {*}$core -min 0 [get_ports fb_ready]
}

# Scan and test controls
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# MBIST handshake
set_input_delay {*}$test -max [expr {0.40 * $tck_period}] [get_ports mbist_start]
set_input_delay {*}$test -min 0 [get_ports mbist_start]
set_output_delay {*}$test -max [expr {0.45 * $tck_period}] [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$test -min 0 [get_ports {mbist_done mbist_fail*}]

# Asynchronous resets
# Both resets are asserted at any time and reach only two-flop synchronizers,
# so their paths are bounded to one core period without clock latency.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
# A reset that is released through a synchronizer has no hold check.
set_false_path -hold -from [get_ports {rst_n trst_n}]

# Test clock crossings
# In func and mbist tck is asynchronous to clk. In shift the tester drives
# both clocks at one period and pulses them together, and the flow's own
# mode times them the same way, as related clocks at the functional rates
# (a clk to tck setup of one core period and a hold check on every
# crossing), so that repair sees the shift mode's hold between the trees.
if {$mode in {func mbist}} {
  # tck is asynchronous to clk, and the MBIST handshake enters clk only
  # through two-flop synchronizers. Bound it to one core period.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
  # The done acknowledge is synchronized into tck, and the fail flags are held
  # before done rises and read only with the synchronized done. Bound them to
  # one core period.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
  # A synchronized crossing has no hold check.
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
  # The fail flags are stable when the synchronized done reads them.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}

# Scan data in the functional modes
if {$mode in {func mbist}} {
  # scan_en is 0 here by case analysis, so every scan flop takes D and no SI
  # pin is selected. The kit's scan flop views time SI against CLK whatever
  # SE is, so the scan chain hops (and, read flat, the partitions' scan
  # inputs) would be timed as if they carried data. sbr_prove_scan_deselected
  # stops this file unless every scan flop's SE is 0 in this mode, at every
  # level that is read. Shift times every scan path in full, the tck flops'
  # too.
  set scan_flops [sbr_prove_scan_deselected]
  if {$scan_flops > 0} {
    # Every scan flop's SE is 0, so its SI checks time no data in this mode.
    set_disable_timing -from CLK -to SI [get_lib_cells */SDF*]
  }
  # A partition read through its timing view keeps one check for each scan
  # input, which the view cannot condition on scan_en. The partition's own
  # constraints prove in this mode that its scan inputs reach only SI pins
  # and that every SI pin is deselected (sbr_prove_scan_inputs_to_si and
  # sbr_prove_scan_deselected), so the paths into those pins carry no data.
  set view_scan_inputs [get_pins -quiet {u_bank*/scan_in* u_header/scan_in*} -filter "is_hierarchical == 0"]
  if {[llength $view_scan_inputs] > 0} {
    # Scan inputs of partitions read as views: no data in this mode, as above.
    set_false_path -to $view_scan_inputs
  }
}

# Test controls in the flow
if {$mode eq "flow"} {
  # test_mode is static and scan_en changes only at the shift rate, so the
  # flow gives their paths into clk registers five core cycles, as in shift.
  # A multicycle into a tck register would count tck periods for setup and
  # clk periods for hold, and ask for a hold of 76 ns, so those paths keep
  # their own bound below.
  set_multicycle_path 5 -setup -from [get_ports {test_mode scan_en}] -to [get_clocks clk]
  # Hold of those paths stays on the launching edge.
  set_multicycle_path 4 -hold -from [get_ports {test_mode scan_en}] -to [get_clocks clk]
  # Into the tck registers a multicycle counts tck periods, so bound those
  # paths to five core cycles instead: both clocks run at the shift rate
  # whenever scan_en toggles.
  set_max_delay 5000 -from [get_ports {test_mode scan_en}] -to [get_clocks tck]

  # Hold margin at the data inputs. The clock feeds and the register tree's
  # root are trimmed by threshold swaps after the flow's hold repair (at
  # global route and in the route ECO), which moved the input registers by
  # up to 25 ps against the mean that the input delays count from; the last
  # build missed hold by 10.2 ps at FF on 56 inputs. The flow repairs these
  # ports with 25 ps more than its own margin. Sign-off modes keep 0.
  set_input_delay {*}$core -min -25 [concat $ingress_inputs $feedback_inputs $egress_inputs [get_ports scan_in*]]

  # Give the scan data inputs the shift period too. An SI pin is selected
  # only while scan_en is high, which is only in shift at 200 MHz, and func
  # holds scan_en low. The partitions' scan inputs take it too, below: func
  # and mbist no longer time them (see "Scan data in the functional modes").
  # Only the SI pins of clk registers that follow a clk flop take it: the
  # tck registers' SI pins, and the clk registers behind a lockup latch,
  # whose data come from tck, keep the related clocks' setup of one core
  # period and their hold check, for the reason above. (A -from clock on
  # these exceptions made every clock arrival query about 100 times slower.)
  set tck_registers [lmap cell [all_registers -clock tck] {get_full_name $cell}]
  set scan_data {}
  foreach pin [get_pins -quiet */SI] {
    if {[get_full_name [get_cells -of_objects $pin]] in $tck_registers} {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match scan_lockup_* [get_full_name [get_cells -of_objects $drivers]]]} {
      continue
    }
    lappend scan_data $pin
  }
  if {[llength $scan_data] > 0} {
    set_multicycle_path 5 -setup -to $scan_data
    set_multicycle_path 4 -hold -to $scan_data
  }
  # The partitions' scan inputs reach only SI pins inside, which the
  # partitions' own constraints prove, so they carry data only in shift too.
  set partition_scan_data [get_pins -quiet {u_bank*/scan_in* u_header/scan_in*} -filter "is_hierarchical == 0"]
  if {[llength $partition_scan_data] > 0} {
    set_multicycle_path 5 -setup -to $partition_scan_data
    set_multicycle_path 4 -hold -to $partition_scan_data
  }

  # The partitions' port budgets
  # Every partition pin is timed against the block's budget table as well as
  # through the partition's view, so that the top's repair keeps its part of
  # each boundary path within what the partition leaves outside
  # (flow/sdc/top_budgets.tcl). The test controls' budget in shift counts
  # from their port input delay in shift, 40% of the 5,000 ps period, where
  # the flow gives them 40% of the core period.
  set budget_pins [sbr_top_partition_budgets [file join $sbr_sdc_dir port_budgets.tsv] $core \
    $clk_period 30 8 5000 [expr {0.40 * 5000 - 0.40 * $clk_period}]]
  puts "sbr_router.sdc: $budget_pins partition pins timed against the budget table"
}
