# ============================================================================
# eco_round2_edits.tcl    Clock edits of the second ECO round, chosen on
#                         the sign-off run of the first (run T18)
# ============================================================================

# The first round put a sink buffer (clk_sink_eco_1) on clknet_1_1_1_clk,
# whose farthest clock gate pin read 58.6 ps at TT against its 55 ps act
# limit. It feeds the row port's load and store gates of columns 2 and 3,
# whose registers then came 80.6 ps after the mean arrival at SS (port
# skew limit 55.6 ps, 968 of 2,175 port registers over) and missed hold
# from the ld_data inputs by up to 38.4 ps at FF. Without it the gate pins
# stay under sign-off's 60 ps clock slew limit, so it is taken out.
clock_delay_bypass clk_sink_eco_1
