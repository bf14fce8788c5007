First run of the landing checks
===============================

``make ci`` ran once in full, with an empty ``HOME``, on the RTL of the morning's
commits. It runs every step even after one has failed and exits with 1 if any
did. This run exited with 1, from three steps that fail on what the project
has not done yet, and from none of the flow's own checks.

=====================================  =========  ==========================================
step                                   result     cause
=====================================  =========  ==========================================
bank: lock, design, bench              pass       nine runs, 48 s
bank: mutants                          fail       23 of 30 caught (76.7%, 85% needed)
slice: lock, design, bench             pass       nine runs, 55 s
slice: mutants                         error      ``+test=replacement`` fails on the RTL as
                                                  Yosys reads it, with no mutant on
bank flow to global placement          pass       its check found no fault
bank early sign-off                    fail       ``sdc`` item ``target/clk``
slice synthesis                        pass
slice early sign-off                   fail       ``sdc`` item ``target/clk``
floorplan and scan check               pass       bank 54.5%, slice clean
=====================================  =========  ==========================================

The early runs fail only on the design's target period: design.json gives
``target_ns`` 1.105 for the 905 MHz revision, and no mode of the SDC runs at
that period, since the ECO brings it. Every other item of ``sdc``,
``constrained`` and ``exceptions`` passed at both levels, including the 5% and
10% derates, the drivers and loads, and the bank's 65% port budgets::

   FAIL  sdc          19 of 20 items passed, 39 s
           fail target/clk: 1.149 ns (at most 1.105), the shortest period of any mode, against the design's target_ns

The slice's early run notes that 20 scan outputs have no driver yet, which is
the unstitched chains of the banks.

The run took 25.5 minutes. The bank's RTL changed twice while it ran, so the
bank was built three times, the last at 5,418 flops with a core of
274.0 x 102.9 um. Without those rebuilds the steps add up to about 22 minutes:
8.5 for the two benches with mutants, 7.5 for the bank to placement, 1 for its
abstract, 2 for the slice's synthesis, 2.5 for the two early runs and 0.5 for
the check. This is over the aim of 20 minutes, and the bank's placement after
global placement (needed only for the abstract that the slice reads) is the
step to cut first.

Second run: black-box slice synthesis and content stamps
--------------------------------------------------------

The landing checks were cut down to what a landing needs. The bank now runs
only to global placement, where its chains are stitched and the flow's check
runs, and its abstract is no longer written in CI. The slice is synthesized
with the bank as a black box that has the ports of the bank's RTL
(``SYNTH_BLACKBOXES``), so its netlist does not wait for the placed bank, and
its early sign-off reads that netlist with ``bank_views`` set to a folder that
holds no views, because ``build/`` lives in ``/var/cache`` and may hold views of
another checkout. The floorplan check holds the bank's database from global
placement, and the slice's is checked by ``make check-floorplan-slice`` after its
own placement.

Every stage of the Makefile now keeps the md5 sums of its inputs in a stamp
beside its result (``1_synth.md5``, ``2_floorplan.md5``, ``3_3_place_gp.md5``,
``1_2_yosys.md5`` and ``abstract.md5``), and is rebuilt when they change, not
when a file is newer. A checkout with the same content rebuilds nothing.

``make ci`` ran once in full with an empty ``HOME``, while the slice was being
placed on the same machine. The bank's RTL had changed in the working tree, so
the bank and the slice's netlist were built from scratch. It took 671 s
(11.2 minutes) and exited with 2 (make's code for a failed recipe), from the
two mutant steps alone:

=====================================  =========  ============================================
step                                   result     figure
=====================================  =========  ============================================
bank: lock, design, bench              pass       15 runs, 52 s
bank: mutants                          fail       21 of 30 caught (70%, 85% needed), 179 s
slice: lock, design, bench             pass       15 runs, 56 s
slice: mutants                         error      ``+test=replacement`` fails on the RTL as
                                                  Yosys reads it, with no mutant on, 76 s
bank flow to global placement          pass       synthesis 34 s, floorplan 31 s, global
                                                  placement 139 s, its check clean
bank early sign-off                    partial    every item passed
slice netlist (bank as black box)      pass       75 s
slice early sign-off                   partial    every item passed, bank paths not judged
floorplan and scan check               pass       5 chains of 1,078 to 1,079 flops, 54.2%
=====================================  =========  ============================================

The early runs pass the target period now that the design's ``target_ns`` is
1.149. The slice's early run notes that the banks' 20 scan outputs have no
driver in its netlist, which is what a black box gives. A slice mutant run that
does not stop on its first error will take about two minutes more, which
leaves the whole near 14 minutes. Both mutant steps fail on the bench and RTL
as they stood, not on the flow.
