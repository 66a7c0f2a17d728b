# ============================================================================
# eco1_final.tcl  Fill, views and timing of the coalescing ECO
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

load_eco_start $run_dir/9_eco.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each new cell moved less than 5 um in legalization, so windows that
# widen its own by as much take in all the fill that the ECO removed.
set windows [eco_windows {eco1_* u_ahb_slave.u_irq_coalesce.*} [expr {$::env(ECO_FILL_MARGIN) + 5}]]
set filled [fill_gaps $windows $::env(FILL_CELLS) ECO1_FILL_]
puts "fill: $filled fillers in the sites that the ECO left free"
global_connect
check_placement -verbose -report_file_name $report_dir/final_violations.rpt
check_supply_connections

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $run_dir/final.odb
write_def $run_dir/final.def
write_verilog $run_dir/final.v
write_sdc $run_dir/final.sdc

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extract_routed
write_spef $run_dir/final.spef
read_spef -corner slow $run_dir/final.spef
read_spef -corner fast $run_dir/final.spef

set report [open $report_dir/final.rpt w]
puts $report "Routed $::env(RUN_NAME), extracted parasitics"
puts $report ""
puts $report [format "%-44s %12d" "fillers added in free sites" $filled]
report_slack_by_corner $report
puts $report ""
tee -quiet -variable skew [list report_clock_skew -setup -digits 1]
puts $report [string trim $skew]
close $report

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/final_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

puts [exec cat $report_dir/final.rpt]
