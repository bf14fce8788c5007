Design review
=============

The plan was reviewed from the requirements and the plan alone, before any
design work, and each finding below is a case that failed on the plan at the
time. R1 to R13 are from the design review of the plan. S1 to S6 are from a
second review of the plan, and each of them held. The plan now carries every
fix. Bench runs are named by their plusargs, and the bench passes all eleven
runs (the seven tests, ``test=random`` with seeds 1 to 5) on the RTL of this
commit. A run marked "planned" does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one bank out of fill buffers, failing requests filled T0 every
       cycle, so notes never entered and the slice hung. A note cancelled with
       a failing request was lost and held its slot for ever.
     - serious
     - Notes need no credit, never fail and are never cancelled. A failing
       request waits at the ingress head, and a waiting note takes T0 within
       four cycles, at once while a request waits.
     - ``test=pressure``, ``model/pipeline.m`` (planned)
   * - R2
     - A write to a line with a pending fill was taken as a hit, and the later
       fill overwrote it with old data.
     - serious
     - A command to a line with a pending fill waits in the retry queue until
       the fill is installed.
     - ``test=collisions``, ``model/messages.m`` (planned)
   * - R3
     - A sector miss reset the way's count to 0, so alternating sectors in one
       tag set evicted each other before any line arrived.
     - serious
     - The count is set to 1 at allocation, and the first line's
       ``installed`` note is flagged and not counted again.
     - ``test=collisions``, ``model/pipeline.m`` (planned)
   * - R4
     - Misses beyond one bank's fill buffers stalled its queue, its credits ran
       out and hits to every bank stopped.
     - serious
     - A retry queue in each bank lets commands to other lines pass one that
       waits.
     - ``test=pressure`` (hit beat rate), ``model/messages.m`` (planned)
   * - R5
     - A request completed on the edge after ``rst_n`` was sampled low and was
       lost. After scan the port flops showed random valid and ready.
     - serious
     - Every ready and valid output is gated by the registered reset state and
       by ``scan_en``. The slice is reset after scan.
     - ``test=reset``, ``test=shift``
   * - R6
     - A tag-way mask of zero left no victim, and a data-way mask of zero
       stalled a bank for ever.
     - serious
     - A mask of zero is refused with an error and the old mask kept. A bank
       whose allowed ways are all reserved waits for a fill.
     - ``test=config``
   * - R7
     - A fill from before a reset arrived after the sweep under a reused id and
       was installed.
     - serious
     - The controller and requester are reset with the slice, as the interface
       requires.
     - ``test=reset``
   * - R8
     - A central crossbar put about 2,400 signals across one cut of the spine.
     - serious
     - A column interface under each bank column leaves about 1,310 signals
       across the middle. The plan sizes the spine for 60% track use across
       the tag macros.
     - "slice global route" (planned)
   * - R9
     - T2's commit and loop drove the command straight into the bank, past its
       share of the cycle, and a port flop would have cost the ninth cycle.
     - serious
     - The command register is loaded at the end of T2, and the back-pointer
       macro reads ``cmd_set`` straight from the bank port.
     - ``test=workload`` (``hit_latency_cycles``), "bank placement" and
       "slice placement" (planned)
   * - R10
     - A sector miss sent two commands to its own bank in one cycle.
     - serious
     - One ``replace`` goes to the request's bank and ``invalidate`` to the
       others.
     - ``test=collisions``, ``model/pipeline.m`` (planned)
   * - R11
     - The clock path to ``u_bank3`` came close to the 590 ps insertion limit,
       and over it with the default wire estimate.
     - minor
     - Top at most 240 ps to each bank pin, bank at most 300 ps with the M5
       wire estimate.
     - "clock tree trial" (planned)
   * - R12
     - The top's flops, hold buffers and repeaters came to well over the
       planned 18,000 cells, and its chains were not balanced.
     - minor
     - Cells are recounted at the first synthesis. Chains hold at most 1,500
       flops and are balanced within 10% per level.
     - "first synthesis" (planned)
   * - R13
     - Two evictions of one owner can both hold slots, so a note matches two.
     - minor
     - A note belongs to the oldest slot that its bank has not answered.
     - ``model/messages.m`` (planned)
   * - S1
     - A read of a new sector passed the old sector's waiting ``invalidate``
       in the same way and took the old line's data. Matching by owner alone
       let a read pass a write to the same line after the sector moved.
     - serious
     - A command waits behind waiting commands with the same owner or line.
       ``invalidate`` carries the old line, and a waiting ``replace`` holds
       back its tag set.
     - ``test=collisions``, ``model/messages.m`` (planned)
   * - S2
     - Commit conditions registered in T1 let two requests take the last slot
       or credit, and a hit turned into a miss by forwarding was never checked
       as a miss.
     - serious
     - T1 registers a hit and a miss condition after subtracting what T2 may
       take, and T2 picks one after forwarding.
     - ``test=pressure``, ``model/pipeline.m`` (planned)
   * - S3
     - A write to a line whose fill was marked not to be installed either
       waited for ever or was written back before the older read's miss went
       out.
     - serious
     - Later commands to that line wait until the marked fill has completed
       and returned its data, then look up again.
     - ``test=collisions`` with ``mem_req_ready`` held low,
       ``model/messages.m`` (planned)
   * - S4
     - A parity failure had no defined outcome, so a damaged tag turned into a
       silent miss and a wrong writeback address.
     - serious
     - Every way read is checked. A failing tag way is left out and its lines
       never written back, a failing back-pointer is dropped, and the response
       has ``rsp_error``.
     - ``test=config`` (injection and detection)
   * - S5
     - Port delays had no clock reference, and counted from the pin they left
       nothing after 540 ps of insertion.
     - serious
     - Port delays count from the mean arrival at the port registers, and the
       integration notes bind the neighbours to it within 100 ps.
     - "clock tree trial" (planned)
   * - S6
     - A reset of one cycle let a credit loaded by the bank just before its
       reset reach the top after the top's reset had ended.
     - serious
     - The internal reset is stretched to nine cycles at both levels before
       the sweep.
     - ``test=reset`` with a one-cycle reset in mid-traffic
