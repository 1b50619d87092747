# Repair settings of the router

# Let timing repair spend area on the top's long buses
# With the default price of area, repair on the clock tree left the store merge from u_lane0 260 ps short,
# sized down its repeaters and stopped. At 20% of area for 1% of the period, and with the ends within reach
# closed as well, the same database ended at +4.7 ps with 12.8% SLVT.
set_opt_config -area_per_period 20 -close_reachable 1

# Time on the tables alone, as sign-off does
# The router's forecast of sign-off puts a factor of 0.94 on late data for libraries under 1.2 V, which read
# the top's worst paths at SS 23 to 36 ps better than sign-off. With it off, the router read sign-off's own
# parasitics within 0.3 ps at the ports and lane pins. The forecast is kept in the database, so every stage
# that reads these settings turns it off.
set_signoff_aim -off
