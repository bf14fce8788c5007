Netlist checks
==============

The project's own simulations of the gate netlists ran on the routed bank of
run 30 and on the slice after its clock tree (run 31), whose chains and end
stages are final although it is not routed. Both pass.

=================  =========================================================  ========  ======
check              what it shows                                              result    time
=================  =========================================================  ========  ======
``scan-shift``     a pattern through every chain, traced from the netlist,    PASS      2m46
                   out intact after exactly the traced length and inversion
``reset-x``        no valid, ready or credit output of the slice or of a      PASS      1m07
                   bank unknown once the ports open, no payload unknown
                   while its valid is high, ports closed through edge 265
=================  =========================================================  ========  ======

The scan shift traced 39 chains: the bank's five of 1,078 to 1,079 flops, the
top's fourteen of 1,213 to 1,214 and the twenty bank chains at the slice's pins
of 1,079 to 1,080, each counting its end stage. Every scan flop is on a chain::

   llc_slice chain 10: 1213 flops, inverted
   llc_slice chain 14: 1080 flops, not inverted through u_bank0 chain 0
   llc_slice: 34 chains intact after 2444 shift cycles
   SCAN SHIFT PASS: every chain of llc_bank and llc_slice shifts intact

The reset simulation's first run counted the ``kind``, ``last`` and ``error``
fields of the response, note and writeback channels as control outputs and
failed, because those payload registers have no reset and stay unknown until
their channel's first transfer. The interface now defines the control outputs
as the valid, ready and credit signals and leaves payload undefined while its
valid is low, which is the usual rule for valid/ready channels, and the check
follows it::

   424 edges, 9 responses, 2 misses, 0 unknown or wrong outputs
   RESET X PASS: no control output of llc_slice or its banks is unknown after reset

Bad inputs
----------

Each check failed on a spoiled copy of the placed bank. A flop's ``SI`` moved
back one stage gave "chain 1 forks after 133 flops" and SCAN SHIFT FAIL. A
flop's ``SE`` tied low passes the trace, which does not follow ``SE``, and
failed in the simulation with 538 of 1,096 bits wrong. The bank's port-open
flop with its reset taken off left the banks' credits and valids unknown while
the port should be closed, and gave RESET X FAIL. A missing database fails both.
The floorplan check's SLVT share failed on a copy of the bank with 10,203 of its
22,342 cells swapped to SLVT (45.7%).

Flat timing (``make flat-timing``) fails now, because the slice has no routed
netlist or parasitics to read::

   FLAT FAIL: build/llc_slice/results/asap7/llc_slice/base/6_final.v is missing
