# ============================================================================
# eco1_cone.sdc  Clock of the ECO cone for its synthesis
# ============================================================================

create_clock -name clk_fabric -period 4.0 [get_ports clk]
