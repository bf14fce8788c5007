Mutant check of both levels
===========================

``signoff run --only mutants`` ran at both levels. The slice's draw covers
every module. The bank's draw covers the bank's modules, simulated where the
bank stands in the slice bench and in a bench of the bank alone
(``tb/llc_bank_tb.sv``, an extra bench of the bank's sign-off). At a release
an extra bench does not count, so the bank is then judged by the slice bench
alone. The figures below are from these commands, on the bench of commit
``2c3cc4c`` (before) and with the two sequences of this pass, the discard and
the one-bank stream below (after)::

   signoff run signoff/llc_bank.toml --release
   signoff run signoff/llc_bank.toml --only mutants
   signoff run signoff/llc_slice.toml --only mutants

=========  ===================================  ==============  ==============  ==============
level      benches                              group           before          after
=========  ===================================  ==============  ==============  ==============
llc_bank   slice bench and bank bench           all modules     27 of 30 (90%)  27 of 30 (90%)
llc_bank   slice bench and bank bench           control logic   18 of 20 (90%)  18 of 20 (90%)
llc_bank   slice bench alone, ``--release``     all modules     24 of 30 (80%)  25 of 30 (83%)
llc_bank   slice bench alone, ``--release``     control logic   18 of 20 (90%)  18 of 20 (90%)
llc_slice  slice bench                          all modules     28 of 30 (93%)  28 of 30 (93%)
llc_slice  slice bench                          control logic   17 of 20 (85%)  17 of 20 (85%)
=========  ===================================  ==============  ==============  ==============

The slice has no extra bench, so its figures at a release are the ones above.
The bank's release figure is 25 of 30, or 83%, which is still under the bar of
85% (26 of 30). The five mutants that survive the slice bench cannot be reached
from the slice's ports, as the table of survivors below explains. One of them,
mutant 9, is equivalent, and the tool can prove it (its property check took
about 10 s of a 12 s processor limit when it did finish), but in each of our
runs with the slice bench the check was cut off and the mutant counted as a
survivor. When the proof finishes, mutant 31 (bit 1 of the retry queue's update
index stuck at 1) takes its place. We ran that mutant through the slice bench
by hand, and each of the eight runs that we tried fails on it, so the bank
would reach 26 of 30 by the slice bench alone. Whether it does depends on the
machine, as for mutant 4 of the slice below.

Before the benches of the previous pass the counts were 25 of 30 at the slice
and 21 of 30 at the bank (the first run, on commit ``7d67325``). In CI the
slice once counted 26, because whether mutant 4 (bank 2's credit compare, bit
0) is proved equivalent within the time limit depends on the machine. The
compare does not use that bit, so the mutant is equivalent either way.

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
discard beside full        config        in banks 1 and 2, a dirty line under a tag way that  bank 18
writeback buffers                        failed parity, writeback buffers filled while
                                         writebacks are held back, then a sector miss from
                                         the next bank replaces the failed way, and a hit
                                         to another sector of the tag set in the same bank
                                         must be answered before the writebacks go on
one bank streaming         workload      128 read hits to each bank alone, with the slowest   none new
                                         bank's rate as ``FIGURE
                                         one_bank_hit_beats_per_cycle``
=========================  ============  ===================================================  ===================

A discard drops a dirty line without a writeback, so it never waits for a
writeback buffer. The slice bench could not tell before, because the memory
side drops a writeback line whose address is marked to discard, and the
earlier test of failed tag ways put the dirty line in the bank of the sector
miss, which gets ``replace`` and not ``invalidate discard``. A discard that waits
holds back every later command of its tag set in that bank, and the hit shows
it. The one-bank stream measures 0.9309 beats per cycle in every bank, held
down by the command side and not by the response credits
(case ``one_bank_stream`` in ``tests/cases``).

The round-robin check asks only what every round robin guarantees, because the
plan does not fix the pointer's reset value or which invalid way fills first.

The bank's own bench drives the bank's ports as the top does, with a model of
the top's tag ways, all five credit loops and a controller that returns fills
in a random interleave. It checks every read beat, acknowledgement, writeback
and note against its reference, and memory at the end of each run.

================  ==================================================================  ==========
run               what it checks                                                      catches
================  ==================================================================  ==========
protocol          hits, misses, writes, replaces, invalidates (discard too), a full    8, 18
                  data set, slow and marked fills, fills out of order, data-way
                  masks, write command and data apart in both orders
random, seed 1    mixed traffic over three data sets with changing back-pressure
reset             valid and credit outputs low while the port is closed, in five       12
                  resets in mid-traffic and in scan, and an access at the first
                  open edge
================  ==================================================================  ==========

While writing it, random traffic found that a third write command ahead of its
data, with both write queue slots taken, is attached to a slot in use. Our top
never sends a command ahead of its data, and the interface now restricts that
order (review row F2).

Release run of the bank
-----------------------

Run 60 is a full sign-off of the bank of run 55 with the release bars
(``signoff run signoff/llc_bank.toml --release``, 3 cores). It fails on
mutants alone, and every other check passes::

   FAIL  mutants      1 of 2 items passed, 3084 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF FAIL llc_bank (not signed off): 28 passed; failed: mutants

Its survivors are the five of the table below, mutants 2, 8, 9, 12 and 17 of
the draw. Mutant 9 was again undecided and counted as a survivor. Run 61
tried the check once more with ``patience = 2`` in the bank's configuration
(``--only mutants``), since the configuration's patience multiplies the
tool's time-outs. Mutant 9 still survived undecided, and the figure at a
release stayed 83.3%, so the setting was not kept. The bank's release bar
for mutants is therefore open. No test through the slice's ports is known
that catches any of the five, for the reasons in the table.

Survivors
---------

=====  ========================================================  =================================================
level  mutant                                                    why no bench reaches it
=====  ========================================================  =================================================
slice  bank 0's ``rd_valid`` not closed by its own port state    differs only while the bank's port is closed,
                                                                 when the top is in reset or in scan too (the
                                                                 bank bench catches it at the bank)
slice  PLRU macro write mask, bit 8 of ``wmask_in``              the PLRU tree uses bits 0 to 6 only, so the
                                                                 mutant is equivalent
bank   write queue's slot clock gate on an inverted clock        moves a capture half a cycle earlier, which a
                                                                 zero-delay run does not show
bank   writeback buffer, low beat present stuck at 1             the high beat is always loaded after the low
                                                                 one, so the mutant is equivalent
bank   reset value of the response flag in B2                    its extra beats come during the sweep with the
                                                                 port closed, and leave only ``rd_last`` at 1,
                                                                 which is payload while ``rd_valid`` is low
bank   write queue's order check inverted when a command         differs only when a write command reaches the
       attaches while no data waits                              queue with or before its first data beat, and
                                                                 our top sends the data at acceptance, before
                                                                 the header enters T0 (the bank bench catches it)
bank   ``wr_credit`` not closed by the bank's port state         the bank's port is closed only in its reset and
                                                                 sweep, where its write queue has been reset and
                                                                 owes no credit, or in scan, which a reset of the
                                                                 whole slice must follow (the bank bench catches
                                                                 it)
=====  ========================================================  =================================================

The last two rows survive only at a release, where the slice bench stands
alone.

The survivors were checked once more in a scratch build on bank run 46's
draw. Monitors on the unmutated design saw the trigger conditions of the
inverted slot clock, the low-beat flag and the order check never occur in any
of the twelve slice runs. A checksum of every slice output in every cycle, on
the mutated netlists of that run, stayed equal to the unmutated design's for
all five bank survivors in eight of the twelve runs (workload, collisions,
pressure, config, replacement, reset, shift and the first random seed). The
other four random seeds were not traced. The same checksum changed for three
mutants that the bench catches, so the trace does see real differences. No
test through the slice's ports can therefore lift the bank to 26 of 30 at a
release, and the bench was left as it is.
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

