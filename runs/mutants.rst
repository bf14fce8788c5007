Mutant check of both levels
===========================

``signoff run --only mutants`` ran at both levels on the bench of commit
``c6fc241`` with the new sequences below. The slice's draw covers every
module, and the bank's draw covers the bank's modules, simulated where the bank
stands in the slice bench. The control groups pass at both levels. The slice
passes its group over all modules, and the bank still misses it::

   llc_slice  pass all: 28 of 30 caught (2 others proved equivalent, 1 set aside)
   llc_bank   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

The bank's miss stands in ``signoff/pending``. Before these sequences the
counts were 25 of 30 at the slice and 21 of 30 at the bank (the first run, on commit
``7d67325``). In CI the slice once counted 26, because whether mutant 4 (bank
2's credit compare, bit 0) is proved equivalent within the time limit depends
on the machine. The compare does not use that bit, so the mutant is
equivalent either way.

New sequences
-------------

=========================  ============  ===================================================  ===================
sequence                   run           what it checks                                       catches
=========================  ============  ===================================================  ===================
data-way round robin       replacement   in data sets 6 and 14 of every bank, 12 rounds of    bank 6 and 27,
                                         line misses with four data ways allowed, after       slice 13
                                         which the last four lines hit and the one before
                                         them misses, with two misses sent back to back
odd neighbour touched      replacement   a PLRU tie in tag set 26 right after a sector miss   a hand-made mutant
                                         in set 27, which shares its state macro row          of mask bit 0
bank 3 miss queue          collisions    three misses, each queued behind the held            slice 16
                                         writebacks of its line and its victim sector, while
                                         a bank 2 writeback holds ``mem_wb_``
waiting replace in every   collisions    a replace that waits for a writeback buffer behind   bank 3
retry entry                              zero to three re-reads of a slow line, in every
                                         bank, so that it lands in each retry entry
=========================  ============  ===================================================  ===================

The round-robin check asks only what every round robin guarantees, because the
plan does not fix the pointer's reset value or which invalid way fills first.

Survivors
---------

=====  ========================================================  =================================================
level  mutant                                                    why the slice bench does not reach it
=====  ========================================================  =================================================
slice  bank 0's ``rd_valid`` not closed by its own port state    differs only while the bank's port is closed,
                                                                 in scan or in the cycle before the bank's flops
                                                                 clear, when the top is in reset
slice  PLRU macro write mask, bit 8 of ``wmask_in``              the PLRU tree uses bits 0 to 6 only, so the
                                                                 mutant is equivalent
bank   write queue's slot clock gate on an inverted clock        moves a capture half a cycle earlier, which a
                                                                 zero-delay run does not show
bank   write queue, data before its command                      the top always sends write data at acceptance,
                                                                 before the command reaches B1
bank   writeback buffer, low beat present stuck at 1             the high beat is always loaded after the low
                                                                 one, so the mutant is equivalent
bank   ``wr_credit`` not closed by the port state                as for ``rd_valid`` above
bank   reset value of the response flag in B2                    its extra beats come at bank edges 12 and 13,
                                                                 during the sweep, with the port closed
bank   ``invalidate discard`` writing back anyway                the memory side drops a discarded writeback as
                                                                 well, so only timing changes
=====  ========================================================  =================================================

A bench of the bank alone could reach the write queue's data-before-command
case, and the two port-state cases if the interface defined the bank's outputs
while its port is closed. It is not written, so the bank's miss stays on the
pending list.

The control groups' own survivors (three at the slice, two at the bank) are
listed in each run's ``mutants.csv`` and need no entry, since those groups
pass.

Part-select in the written-back RTL
-----------------------------------

In the first run the slice's check stopped without a count, because the new
``test=replacement`` run failed on the RTL as Yosys writes it back, though it
passed on the RTL itself. The cause was an indexed write such as
``counts_noted[4*t2_way +: 4] = level_noted``, which Yosys writes back as a
part-select of the 4-bit value at a negative base. Verilator evaluates that
form as if the base were 0::

   Verilator  a[-8 +: 32] with a = 4'h3 gives 00000003
   Icarus     a[-8 +: 32] with a = 4'h3 gives xxxxx3xx

The two indexed writes of the RTL (the line counts in the tag pipeline and the
round-robin pointers in the bank) are now loops over the index with the same
function, and the replacement run passes in the check.

