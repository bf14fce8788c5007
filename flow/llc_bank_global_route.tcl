# Before the bank's global route: capacity over the data macros

# The data macros stand 84 um tall and take M1 to M4, so every line of read data from the outer pairs
# crosses the inner macros to the read port on M6 alone. With the platform's 0.25 reserve on every
# layer, the first global route of the bank overflowed over pair 1's low and pair 2's high macro and did
# not converge in 30 rounds. M6 and M5 keep less in reserve here.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
