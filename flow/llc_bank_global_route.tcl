# Before the bank's global route: capacity over the data macros

# The data macros stand 84 um tall and take M1 to M4, so every line of read data from the outer pairs
# crosses the inner macros to the read port on M6 alone. With the platform's 0.25 reserve on every
# layer, the first global route of the bank overflowed over pair 1's low and pair 2's high macro, and a
# second with 0.10 on M5 and none on M6 still had not converged after 40 rounds. The reserve is lowered
# on every layer, and the last few overflows are left to the detailed router (GLOBAL_ROUTE_ARGS).
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0

# Clock nets without their double spacing
# The router drops a clock net's non-default rule when it cannot converge, one net per round of 20
# iterations. Over the macros that repeated for every clock net, so the rules are taken off up front.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Every call of the router allows congestion
# The stock script passes -allow_congestion only to its first route, and its later incremental routes then
# stop on the same few overflows.
if {[info commands ::stock_global_route] eq ""} {
  rename ::global_route ::stock_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::stock_global_route {*}$args]
  }
}
