# Global routing capacity (ORFS PRE_GLOBAL_ROUTE_TCL, given by the Makefile's route stage)

# M2 takes most of the pin access on ASAP7 and held most of the detailed router's violations
# under the platform's flat 25% (run r07: 20,000 of 31,569 after the first pass), while M5 to
# M7 were under 7% used. More of M2 and M3 is held back, so that longer wires go up. The
# platform's setting is made at the floorplan and kept in the database, so it is overridden
# here, just ahead of global routing.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
