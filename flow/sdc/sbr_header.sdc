# Header partition constraints

# The flow reads this file without SIGNOFF_MODE and then leaves every test
# control free at the functional rate, so that repair sees the paths of all
# three modes at once.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift mbist}} {
  error "sbr_header.sdc: unknown mode $mode"
}

# Clock
set clk_period 1000.0
if {$mode eq "shift"} {
  set clk_period 5000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memory derates
# The memories have only a typical Liberty view, so their own delays are
# derated by 10% at every corner.
foreach macro {fakeram7_64x256 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Test controls
if {$mode in {func mbist}} {
  # Test mode is off in functional use and in the at-speed march.
  set_case_analysis 0 [get_ports test_mode]
  # Scan shift is off in functional use and in the at-speed march.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "func"} {
  # No march runs in functional use, so the wrappers' BIST select is held at
  # functional. The engine's select register drives it from QN, so QN high is
  # the functional side.
  set_case_analysis 1 [get_pins {u_bist.sel$*/QN}]
}
if {$mode eq "shift"} {
  # Scan runs in test mode. scan_en stays free so that both the shift paths
  # and the capture paths are timed.
  set_case_analysis 1 [get_ports test_mode]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Partition ports
# Every port is registered on both sides of the boundary. The time left
# outside each port group, from the partition's mean clk arrival, is the
# block's budget table, flow/sdc/port_budgets.tsv, which the top's flow and
# scripts/port_budgets.py read too; the integration notes, section
# "Partition budgets", give each row's reason. By default 650 ps of the
# functional period is left outside, which leaves 350 ps inside for the
# port flop and its buffer. In shift every port has 2,500 ps outside, half
# the 5,000 ps period, and the test controls 3,000 ps: scan_en needs about
# 900 ps inside to reach every scan flop at SS.
set sbr_sdc_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(SBR_SDC_DIR)] && $::env(SBR_SDC_DIR) ne ""} {
  set sbr_sdc_dir $::env(SBR_SDC_DIR)
}
source [file join $sbr_sdc_dir port_budgets.tcl]
sbr_partition_port_delays [file join $sbr_sdc_dir port_budgets.tsv] sbr_header $mode $core

# Scan data in the functional modes
if {$mode in {func mbist}} {
  # scan_en is 0 here by case analysis, so every scan flop takes D and no SI
  # pin is selected. The kit's scan flop views time SI against CLK whatever
  # SE is, so the scan inputs and every chain hop would be timed as if they
  # carried data. Two checks stop this file unless it holds: every scan
  # flop's SE is 0 in this mode (sbr_prove_scan_deselected), and the scan
  # inputs reach nothing but SI pins (sbr_prove_scan_inputs_to_si), so they
  # carry no data here and the top may leave them untimed at this
  # partition's pins. Shift times every scan path in full.
  set scan_flops [sbr_prove_scan_deselected]
  sbr_prove_scan_inputs_to_si
  if {$scan_flops > 0} {
    # Every scan flop's SE is 0, so its SI checks time no data in this mode.
    set_disable_timing -from CLK -to SI [get_lib_cells */SDF*]
  }
}

# Test controls in the flow
if {$mode eq "flow"} {
  # Hold margin at the scan inputs. Each runs from its port buffer over a
  # long wire to its chain's head register, whose clock may come late from a
  # gated domain. In the clean run of commit 60986ed the header's sign-off
  # read hold -9.6 ps at SS from scan_in[7] (the register clocked 74 ps
  # after the mean, behind 16 fF of wire), which the flow's repair had left.
  # The flow repairs these ports with 20 ps more than its own margin.
  # Sign-off modes keep 0.
  set_input_delay {*}$core -min -20 [get_ports scan_in*]

  # test_mode is static and scan_en changes only at the shift rate, so the
  # flow gives their paths five core cycles, as in shift.
  set_multicycle_path 5 -setup -from [get_ports {test_mode scan_en}]
  # Hold of those paths stays on the launching edge.
  set_multicycle_path 4 -hold -from [get_ports {test_mode scan_en}]

  # Give the scan data inputs the shift period too. A flop's SI pin is
  # selected only while scan_en is high, which is only in shift at 200 MHz,
  # and func holds scan_en low. Timed at 1 GHz here, the chains between the
  # payload's gated domains, whose clocks spread over 100 ps, could take no
  # hold buffer without failing setup, and hold repair stopped at its limit.
  set scan_data [get_pins -quiet */SI]
  if {[llength $scan_data] > 0} {
    set_multicycle_path 5 -setup -to $scan_data
    set_multicycle_path 4 -hold -to $scan_data
  }
}
