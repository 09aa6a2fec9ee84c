Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each row gives a failing case that the review showed, its severity, the change
that followed, and the testbench run or flow run that covers it. Testbench runs
are named by their plusargs. Rows R1 to R12 come from the first review and S1
to S5 from a second review of the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Three back-to-back operations on one set. The third reads its set while
       the first write is still pending and the forwarding register holds only
       the second way, so it sees a stale count and frees a line with holders
       left.
     - high
     - The forwarding register holds the whole set, and an operation that
       overlaps an unfinished write to its set takes the set from it.
     - test=same_set, table pipeline model
   * - R2
     - Repeated content sends every copy to one set. The tracker fills, the
       slice stops taking operation words, and ``wr_ready`` falls for the whole
       verify latency (about 0.5 writes a cycle at depth 32).
     - high
     - A match with no free tracker entry is decided unique with a new line,
       not inserted, and counted as overflow.
     - test=repeated, depth script at 16 and 40
   * - R3
     - A copy that matches a line inserted a few cycles earlier sends its
       verify read before the engine has taken the unique decision, and reads
       old data.
     - high
     - A verify request waits until every earlier decision of its slice has
       been taken at ``dec_``, counted by ``dq_accept``.
     - test=verify_order, protocol model
   * - R4
     - A giveback aimed at the tracker's recorded way decrements the line
       that replaced an evicted entry, frees it while it is mapped, and leaks
       the original line.
     - high
     - A giveback searches the set by tag and line. The tracker keeps the tag,
       not the way.
     - test=eviction
   * - R5
     - A core reset alone frees shared lines on the next rewrite, drops
       accepted writes, takes stale responses during initialisation, and an
       AHB read of a counter hangs for the whole reset.
     - high
     - The neighbours are reset with the core. Ports close by the 6th edge
       after the reset falls and stay closed until the tables are
       initialised, response credits start at zero, a core-register read
       during the reset completes at once with 0, and a stale response is
       dropped and counted.
     - test=core_reset, test=registers
   * - R6
     - A poisoned response with the tracker full cannot queue its giveback,
       the entry never frees, the head of the slice waits forever and the
       response buffer blocks every slice.
     - high
     - The overflow rule of R2, a reserved place for each entry's giveback, so
       a response is always accepted, and delivery that never lets one slice
       block another.
     - test=repeated (poison with a full tracker), depth script
   * - R7
     - A parity error in the count of a shared entry lets a release take the
       count to zero and free a line that still has holders.
     - high
     - A way with bad parity is never matched or updated, and a release that
       misses near it is withheld. The error is counted, sets a sticky status
       bit, and can be injected through ERRINJ.
     - test=parity
   * - R8
     - With the free-line stream empty, a slice waiting for a line blocks its
       own release, which would have freed that line, while other slices hold
       free lines.
     - medium
     - The release of a write is applied before its lookup, freed lines return
       through decisions and ``fp_``, the engine keeps a reserve, and
       distribution refills the emptiest queue.
     - test=fp_empty, protocol model
   * - R9
     - A 50 um spine has about 1,820 tracks of M4 and M6 for about 1,940 wires,
       and far fewer after power straps and router efficiency.
     - high
     - A spine of at least 70 um, decision and request lanes over the rows on
       M6, the freed line inside the decision word, and no column stages. The
       measured slice outline and the 4:1 die give a spine of about 90 um. The
       wiring budget is derived in the Specification.
     - top global route (runs table)
   * - R10
     - The latency chain left out stages that the plan placed, and with a
       return stage per column and unbypassed queues a miss takes 12 or 13
       cycles.
     - medium
     - No column stages on the buses, every queue bypassed when empty, and
       each register of the zero and miss paths listed.
     - test=latency
   * - R11
     - Column stages and bus repeaters would take the top to 20,000 to 23,000
       cells.
     - medium
     - No column stages. The estimate counts synthesised cells and the
       repeaters are counted separately at placement.
     - first synthesis cell count (runs table), top placement (runs table)
   * - R12
     - The count-forward loop around the macro read needs about 890 to 915 ps
       if built in series.
     - medium
     - A read-data register between the macros and the compare takes the
       macro read out of the loop. Incremented, decremented and insert words
       are computed beside the compare, LVT cells may be used on the loop, and
       the table macros face each other above the pipeline.
     - slice placement at the slow corner (runs table)
   * - S1
     - A freed line is reused by the engine while the logical line that held
       it still maps to it for reads, because its new decision has not been
       taken yet.
     - high
     - Interface requirement: reads of a logical line are served from the
       transaction layer's write queue from its acceptance at ``wr_`` until
       its decision is taken.
     - stated in the Interface document, not testable at the filter's ports
   * - S2
     - One parity error withholds every release that misses in its set, so a
       single error leaks lines continuously.
     - medium
     - The failed way stays in place and withholds a free only when its tag
       and line differ from the release's in at most one bit.
     - test=parity
   * - S3
     - The decision lanes of the west slices would be about 800 um of
       unbuffered wire to the east end.
     - high
     - West decisions are registered beside their column and merged at the
       middle of the spine, and one lane continues to the east end.
     - test=latency, top placement (runs table)
   * - S4
     - A lookup and a response for one slice both need the single-port write
       buffer in the same cycle.
     - high
     - The top never sends one slice a lookup and a response in one cycle. A
       response is held back only while its slice takes a lookup, and the
       operation bus is held for it once it has waited RSP_WAIT_MAX (4) cycles
       with the receive buffer full. The cost is one write cycle for each response to a slice
       that takes a lookup in every cycle, which only repeated content in one
       slice reaches. The plan's claim that repeated content keeps the full rate
       was corrected to this bound.
     - test=repeated, test=same_set
   * - S5
     - Responses to reads issued before a core reset arrive afterwards and
       are taken as answers to new verifies.
     - high
     - Interface requirement that the read path discards them, a generation
       bit in every tag, and the drop of responses that name an idle entry.
     - test=core_reset
