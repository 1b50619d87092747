# Repair settings of the router

# Let timing repair spend area on the top's long buses
# With the default price of area, repair on the clock tree left the store merge from u_lane0 260 ps short,
# sized down its repeaters and stopped. At 20% of area for 1% of the period, and with the ends within reach
# closed as well, the same database ended at +4.7 ps with 12.8% SLVT.
set_opt_config -area_per_period 20 -close_reachable 1
