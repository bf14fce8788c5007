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
