Interface
=========

The deduplication and zero-line filter ``ddf_top`` sits between the CXL
transaction layer and the line-translation engine. It takes one 64-byte write
per ``core_clk`` cycle and answers every write with exactly one decision. A line
is zero, a duplicate of a physical line that already holds the same data, or
unique, in which case it is written to a newly allocated physical line. Every
write also gives up the physical line that its logical line held before, and a
physical line whose reference count falls to zero is returned to the engine in a
later decision. The engine sends free lines back to the filter on ``fp_``. A
suspected duplicate is confirmed by reading the candidate line through the DRAM
read path (``vreq_`` and ``vrsp_``) before it is reported.

This document gives what can be observed at the ports and registers of
``ddf_top``. Internal structure is described in the Specification.

Clocks and resets
-----------------

============== ========== ==================================================================
Signal         Value      Use
============== ========== ==================================================================
core_clk       909 ps     every port except ``ahb_*``, sampled and driven on the rising edge
fabric_clk     2.5 ns     ``ahb_*`` ports, asynchronous to ``core_clk``
core_rst_n     active low asserted asynchronously at the pin, synchronized to ``core_clk``
fabric_rst_n   active low asserted asynchronously at the pin, synchronized to ``fabric_clk``
============== ========== ==================================================================

In scan shift mode both clocks run at 10 ns with ``scan_en`` high. Between AHB
transfers ``fabric_clk`` may stop, and the core keeps filtering and counting.
Every output is driven from a register, so no output depends combinationally on
an input. The minimum reset pulse widths are given in section Resets.

Ports
-----

North edge, transaction layer (``core_clk``):

============== === ===== ============================================================
Port           Dir Width Description
============== === ===== ============================================================
wr_valid       in  1     a write is offered
wr_ready       out 1     the filter takes the write at this edge if ``wr_valid`` is high
wr_line        in  512   line data
wr_lpa         in  30    logical line address
wr_old_ppa     in  30    physical line that the logical line held before this write
wr_old_sig     in  35    signature of the line held at ``wr_old_ppa``
wr_old_valid   in  1     ``wr_old_ppa`` and ``wr_old_sig`` are valid
============== === ===== ============================================================

``wr_old_valid`` is low when the logical line held no physical line, because it
was never written or its last write was a zero line.

South edge, DRAM read path (``core_clk``):

============== === ===== ============================================================
Port           Dir Width Description
============== === ===== ============================================================
vreq_valid     out 1     a verify read is requested
vreq_ppa       out 30    physical line to read
vreq_tag       out 10    verify tag, returned with the response
vreq_ready     in  1     the read path takes the request at this edge
vrsp_valid     in  1     a verify response is delivered (credit based, no ready)
vrsp_line      in  512   data read from the physical line
vrsp_tag       in  10    tag of the request
vrsp_status    in  6     bit 0 poison, bits 5:1 reserved and ignored
vrsp_credit    out 1     one pulse grants one response buffer entry
============== === ===== ============================================================

East edge, translation engine (``core_clk``):

============== === ===== ============================================================
Port           Dir Width Description
============== === ===== ============================================================
dec_valid      out 1     a decision is offered
dec_lpa        out 30    logical line of the write (0 for free-only)
dec_ppa        out 30    physical line of the decision (0 for zero and free-only)
dec_kind       out 2     decision kind
dec_free_valid out 1     ``dec_free_ppa`` carries a freed physical line
dec_free_ppa   out 30    freed physical line
dec_flags      out 3     decision flags
dec_ready      in  1     the engine takes the decision at this edge
fp_valid       in  1     a free physical line is offered
fp_ppa         in  30    free physical line
fp_ready       out 1     the filter takes the free line at this edge
============== === ===== ============================================================

West edge, register access (``fabric_clk``), clock and test:

============== === ===== ============================================================
Port           Dir Width Description
============== === ===== ============================================================
ahb_hsel       in  1     AHB-Lite slave select
ahb_haddr      in  32    address, bits 7:0 decoded
ahb_htrans     in  2     transfer type
ahb_hwrite     in  1     write
ahb_hsize      in  3     ignored, every access is taken as 32 bits
ahb_hburst     in  3     ignored
ahb_hprot      in  4     ignored
ahb_hwdata     in  32    write data
ahb_hready     in  1     bus ready
ahb_hreadyout  out 1     slave ready
ahb_hresp      out 1     always 0 (OKAY)
ahb_hrdata     out 32    read data
scan_en        in  1     scan shift enable
test_mode      in  1     test mode, opens every clock gate, must be low in functional operation
scan_in        in  12    chains 0 to 7 run through slices 0 to 7, 8 to 10 top core flops, 11 fabric flops
scan_out       out 12    chain outputs
============== === ===== ============================================================

``core_clk`` enters at the middle of the south edge. ``fabric_clk``,
``core_rst_n`` and ``fabric_rst_n`` enter on the west edge.

Signature
---------

Each nonzero line is reduced to a 35-bit signature. The transaction layer must
supply the signature of the old line on ``wr_old_sig``, so the function is part
of the interface. The line is first folded into 35 bits, then mixed.

.. code-block:: text

   w[i] = line[35*i+34 : 35*i]            for i = 0..13
   w[14] = {13'b0, line[511:490]}
   f = w[0] ^ w[1] ^ ... ^ w[14]
   sig = f ^ rotl35(f, 7) ^ rotl35(f, 19)
   rotl35(x, k) = ((x << k) | (x >> (35 - k))) & (2**35 - 1)

========= ========== ======================================
Field     Bits       Use
========= ========== ======================================
slice     sig[2:0]   slice that owns the signature
set       sig[10:3]  set within the slice (256 sets)
tag       sig[34:11] tag stored in the table (24 bits)
========= ========== ======================================

Transfer rules
--------------

=========== ============= =================================================================
Channel     Flow control  Rule
=========== ============= =================================================================
wr\_        valid/ready   A write transfers at a rising edge with ``wr_valid`` and ``wr_ready`` high. Once raised, ``wr_valid`` and the fields stay stable until the transfer.
vreq\_      valid/ready   The filter holds ``vreq_valid``, ``vreq_ppa`` and ``vreq_tag`` stable until ``vreq_ready`` is high at a rising edge.
vrsp\_      credit        A cycle with ``vrsp_valid`` high delivers one response and uses one credit. Each cycle with ``vrsp_credit`` high grants one credit, and pulses can follow each other in consecutive cycles.
dec\_       valid/ready   The filter holds ``dec_valid`` and every ``dec_*`` field stable until ``dec_ready`` is high at a rising edge.
fp\_        valid/ready   A free line transfers at a rising edge with ``fp_valid`` and ``fp_ready`` high. Once raised, ``fp_valid`` and ``fp_ppa`` stay stable until the transfer.
ahb\_       AHB-Lite      Single transfers. An address phase is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. IDLE and BUSY get a zero-wait OKAY.
=========== ============= =================================================================

The read path starts with zero credits after a core reset. The filter grants
RSP_DEPTH (8) credits once it is initialised and one more each time a response
has been handed to its slice. A response sent without a credit is a protocol
error, and its outcome is not specified.

The outputs ``wr_ready``, ``fp_ready``, ``dec_valid``, ``vreq_valid`` and
``vrsp_credit`` are low from the synchronized assertion of ``core_rst_n`` until
the filter is initialised, so no ``core_clk`` port takes a transfer while the
logic behind it is in reset. Inputs that would complete a
transfer (``dec_ready``, ``vreq_ready``, ``vrsp_valid``) are ignored in that
time.

Decisions
---------

Every write taken at ``wr_`` gets exactly one decision of kind 0, 1 or 2.
Free-only decisions (kind 3) are extra and carry a freed line only.

==== ========== =========== ===================== =========================================
Kind Name       dec_lpa     dec_ppa               Meaning
==== ========== =========== ===================== =========================================
0    zero       ``wr_lpa``  0                     all 512 bits of the line are zero
1    duplicate  ``wr_lpa``  matched line          the line equals the data of ``dec_ppa``
2    unique     ``wr_lpa``  newly allocated line  the engine writes the line to ``dec_ppa``
3    free-only  0           0                     ``dec_free_ppa`` is returned, no write
==== ========== =========== ===================== =========================================

==== ============== ==========================================================================
Bit  Flag           Set when
==== ============== ==========================================================================
0    inserted       unique only, the new line was entered in the table
1    verify failed  unique after the verify read returned unequal or poisoned data
2    overflow       unique because a match found no free tracker entry
==== ============== ==========================================================================

Flags are 0 for kinds 0, 1 and 3. At most one flag is set. A unique decision
with no flag set is a miss in a full set.

A decision of any kind can carry one freed line (``dec_free_valid`` high).
``dec_free_valid`` and ``dec_free_ppa`` are independent of ``dec_kind``, and the
freed line need not come from the decision's own write or from the slice that
made the decision. A free-only decision always has ``dec_free_valid`` high.

Verify tag
----------

======= ============== ===================================================
Bits    Field          Meaning
======= ============== ===================================================
9:7     slice          slice that issued the request
6:1     entry          tracker entry within the slice
0       generation     toggles each time the entry is allocated
======= ============== ===================================================

The read path returns the tag unchanged on ``vrsp_tag``. Responses can return
in any order.

Table behaviour
---------------

The outcomes below depend on the filter's reference-count table, which the
testbench must model to predict exact decisions. Signature bits 2:0 select one
of eight slices. Each slice holds 256 sets of four ways, and each way holds a
tag, a physical line, an 8-bit reference count, a valid bit and a parity bit.
Each slice also has TRACKER_DEPTH (22) tracker entries for verifies in flight
and a queue of FP_DEPTH (8) free lines. At this depth the entry field of the
verify tag is below 22, so ``vreq_tag[6]`` is always 0.

Each write makes at most one lookup and one release. A nonzero line makes a
lookup in slice ``sig[2:0]``. A write with ``wr_old_valid`` high makes a
release of (``wr_old_sig``, ``wr_old_ppa``) in slice ``wr_old_sig[2:0]``,
whatever its new line is. A zero write with ``wr_old_valid`` low makes neither.
When the lookup and the release name the same slice, the release is applied
first.

Release
  The valid way with good parity whose tag and physical line both match the
  release is decremented. A count of 255 is never changed. A count that reaches
  zero invalidates the way and frees the line. A release that finds no such way
  frees the line, except in the parity case described below.

Lookup
  A valid way with good parity and an equal tag is a match (at most one way can
  match). On a match with a free tracker entry, the count is incremented (255
  stays 255), a tracker entry records the matched line and a verify read of
  that line is requested. On a match with no free tracker entry, the write is
  decided unique with a new line, not inserted, with the overflow flag. On a
  miss, a new line is taken from the slice's free-line queue and is inserted
  with count 1 into the lowest-numbered invalid way, else into the
  lowest-numbered valid way with good parity and count 1. An evicted line is
  dropped, not freed, because its single reference still belongs to its
  logical line and is released by that line's next write. If every way is
  valid with a count above 1 or has failed parity, the line is decided unique
  and not inserted.

Verify
  Equal data without poison gives a duplicate decision of the matched line.
  Unequal or poisoned data gives the reference back (a release of the matched
  tag and line, searched in the set as above) and a unique decision with a new
  line, not inserted, with the verify failed flag. A verify request is issued
  only after every decision that its slice made before the match has been
  taken at ``dec_``.

Parity
  A way with bad parity is never matched, updated or chosen for an insert, and
  it stays in place until the next core reset. Every table operation that
  finds one or more such ways in its set counts once in CNT_PARITY and sets
  STATUS bit 1. A release or giveback that finds no matching way does not free
  its line when some way of the set failed parity and that way's stored tag and
  physical line together differ from the release's in at most one bit. The
  line is then leaked and nothing else changes.

Freed lines
  A freed line leaves on a later decision of any kind that carries no other
  freed line. A slice holds up to 16 freed lines back and makes a free-only
  decision only when it holds at least 8 or its oldest has waited 63 cycles.
  The top keeps the lines of free-only decisions in two pools of four, whose
  lines ride on the next decisions sent without a freed line. A pool sends a
  free-only decision of its own when no other decision is pending at the port,
  or when its oldest line has waited 63 cycles and the next decision carries a
  freed line. With ``dec_ready`` high
  and no slice waiting for a free line, a freed line leaves within 400 cycles
  of the acceptance at ``wr_`` of the write whose release freed it, or of the
  verify response whose giveback freed it.

Collisions and order
--------------------

====================================== ==============================================================================================================================
Case                                   Outcome
====================================== ==============================================================================================================================
release and lookup in one write        The release is applied first, whether or not both name the same slice and set.
operations from different writes       Operations on one slice apply in the order in which their writes were taken at ``wr_``. A giveback joins that order when its response arrives, and its order against words that reach the slice in the same few cycles is free.
rewrite with the same data             If the old line has count 1, it is freed and the write is unique with a new line, inserted. If its count is above 1, the write is a duplicate of the old line.
lookup against release of its line     The operation that arrives first is applied first. A release that takes the count to zero before the lookup makes the lookup a miss.
verify against release of its line     A match holds its reference until the response, so the line is never freed and never reallocated while its verify is pending.
verify after a giveback                The giveback may free the line once the response has arrived. The freed line can then be allocated again by a later miss.
two duplicates of one line             Each match takes its own reference and tracker entry, and both are decided duplicate of the same line. Their verify reads can be outstanding together.
copy right after a miss                The copy matches the new line, and its verify read is issued only after the miss's unique decision has been taken at ``dec_``. The copy is decided duplicate.
match with the tracker full            Decided unique with a new line, not inserted, overflow flag. CNT_OVERFLOW counts it.
saturated count                        A match at 255 is verified as usual and the count stays 255. Releases leave it at 255, so the line is never freed.
full set                               A miss whose set has no invalid way and no good way with count 1 is decided unique, not inserted, with no flag.
eviction during a verify               The giveback searches by tag and line, so it never changes the line that replaced the evicted way. A giveback that finds no way frees its line.
parity error in a shared way           Releases of every holder miss, and each is withheld by the one-bit rule. The line leaks and is never freed early.
poisoned response                      Handled as unequal data. The verify failed flag is set and CNT_VERIFY_FAIL counts it.
response with an idle or stale tag     Dropped if its entry is idle or of the other generation when the response reaches its slice. CNT_STALE counts it and no decision follows. Responses for one slice can reach it in another order than at ``vrsp_``, so a response with a wrong generation is taken as the response of its entry's new match if the entry has been allocated again by then.
empty free-line stream                 A miss or overflow waits at the head of its slice until a free line arrives. The release of its own write is applied first. Other slices continue.
decisions of different writes          The order is free. Decisions of different slices and of the zero path can leave in any order.
placement of a freed line              Free. A freed line rides on any later decision, of any kind and from any source, or on a free-only decision, after the release that freed it.
events in one cycle                    Every counter adds all events of the cycle, from any number of slices.
====================================== ==============================================================================================================================

A slice that waits for a free line stops taking operation words once its queue
is full, so ``wr_ready`` can fall while other slices hold free lines. The
engine's reserve (see Interface requirements) ends the wait.

Register map
------------

The registers are read and written over AHB-Lite at byte offsets
``ahb_haddr[7:0]``. Bits 31:8 of the address are ignored, and so are bits 1:0.

====== =============== ====== ====== ===========================================================================================
Offset Name            Access Reset  Content
====== =============== ====== ====== ===========================================================================================
0x00   ID              RO     fixed  0x0DDF0001
0x04   STATUS          RO     core   bit 0 ready (every slice initialised), bit 1 parity error seen (sticky until core reset)
0x08   ERRINJ          RW     fabric bit 0 request pending, bits 6:4 slice of the last write, other bits 0
0x10   CNT_WRITES      RO     core   writes taken at ``wr_``
0x14   CNT_ZERO        RO     core   zero decisions taken at ``dec_``
0x18   CNT_DUPLICATE   RO     core   duplicate decisions taken at ``dec_``
0x1C   CNT_UNIQUE      RO     core   unique decisions taken at ``dec_``
0x20   CNT_FREED       RO     core   decisions taken at ``dec_`` with ``dec_free_valid`` high
0x24   CNT_OVERFLOW    RO     core   overflow events of all slices
0x28   CNT_VERIFY_FAIL RO     core   unequal or poisoned verify responses
0x2C   CNT_PARITY      RO     core   table operations that found a way with bad parity
0x30   CNT_STALE       RO     core   responses dropped for an idle entry or a wrong generation
====== =============== ====== ====== ===========================================================================================

Other offsets read 0 and ignore writes. Writes to read-only registers are
ignored. Counters are 32 bits, wrap, and are cleared by a core reset only. A
counter can lag its events by up to 8 ``core_clk`` cycles. The reset column
names the reset that clears a register. ``ahb_hresp`` is always OKAY.

ID and ERRINJ are answered with zero wait states. A read of a core register
holds ``ahb_hreadyout`` low while the value is fetched through a handshake
across the clock domains, and completes within 16 ``fabric_clk`` cycles while
the core is running. The value is a copy of the register taken in one
``core_clk`` cycle between the start and the end of the read.

A write to ERRINJ with bit 0 set and the slice in bits 6:4 requests a parity
injection in that slice. The request crosses to the core, which sends one
injection to the slice, and bit 0 then reads 0, within 5 ``fabric_clk`` cycles
of the end of the write while the core is running. The slice inverts the parity
bit of the next table word it writes, once. An operation that changes no entry
(a release or giveback that finds no way or a count of 255, a match at 255, a
miss in a full set, an overflow) writes no word, so the injection waits for the
next change. An operation that takes the set from the forwarding register (see
the Specification, section Table pipeline) sees the inverted parity, as a later
read would. To aim an error at one entry, software waits for bit 0 to read 0
and then sends a single write that changes that entry while the slice is
otherwise idle. A write to ERRINJ while bit 0 reads 1 is ignored entirely, so
software waits for bit 0 to clear before the next request. A write with bit 0
clear updates bits 6:4 only.

Resets
------

======================= ====================================================================================================================
Event                   Behaviour
======================= ====================================================================================================================
core reset alone        Discards the tables, trackers, queues, counters and STATUS. The fabric side and ERRINJ keep their values.
fabric reset alone      Resets the AHB slave and ERRINJ. The core keeps filtering and counting. A core-register read in progress is abandoned.
both resets             Each domain behaves as it does alone.
======================= ====================================================================================================================

Edges are counted on the reset's own clock, starting with the first rising edge
after the pin changes.

============== ============ ============================================ ================================================
Reset          Minimum low  Outputs closed                               Outputs open again
============== ============ ============================================ ================================================
core_rst_n     8 cycles     from the 6th rising edge after the pin falls after initialisation, at least 256 cycles after the pin rises
fabric_rst_n   4 cycles     from the 3rd rising edge after the pin falls from the 3rd rising edge after the pin rises
============== ============ ============================================ ================================================

Core reset
  From the 6th rising ``core_clk`` edge after ``core_rst_n`` falls,
  ``wr_ready``, ``fp_ready``, ``dec_valid`` and ``vreq_valid`` are low and
  ``vrsp_credit`` does not pulse. The same bound holds at power-up, from any
  register state, when ``core_rst_n`` is low from time zero. The outputs stay
  closed until every slice has written all 256 words of its four table ways.
  Then ``wr_ready`` and ``fp_ready`` rise, STATUS bit 0 reads 1, and the eight
  response credits are granted. Transfers in the cycles before the synchronized
  assertion are lost on both sides, because the neighbours are reset together
  with the filter. A write offered in the first cycle after the reset ends
  waits for ``wr_ready``.

AHB access during a core reset
  From the synchronized assertion of the core reset until every slice is
  initialised, a read of a core register (STATUS and every counter) completes
  with zero wait states, with OKAY and data 0. The fabric side sees the start
  and the end of that time up to 3 ``fabric_clk`` cycles late. A read that is
  in progress when the core reset is asserted also completes during the reset,
  with OKAY and either the value from before the reset or 0. An ERRINJ request
  pending at a core reset is delivered once the core is initialised, or lost if
  the core took it just before the reset, and bit 0 then clears.

Fabric reset
  ``ahb_hreadyout`` is low from the 3rd rising ``fabric_clk`` edge after
  ``fabric_rst_n`` falls until the slave leaves reset at the 3rd rising edge
  after the pin rises, and also from power-up when ``fabric_rst_n`` is low from
  time zero. A transfer started in the first cycle after the reset ends is
  therefore held in its address phase until the slave can take it, and then
  completes normally. The reply of an abandoned core-register read is
  discarded and never answers a later read. An ERRINJ request pending at a
  fabric reset is delivered at most once.

Interface requirements
----------------------

The filter relies on its neighbours for the following. The design does not
check them.

Transaction layer

* At most one write per logical line is outstanding. The next write to a
  logical line is offered only after the decision of the previous one has
  been taken at ``dec_``, so that ``wr_old_ppa`` and ``wr_old_sig`` are
  current.
* ``wr_old_sig`` is the signature of the line at ``wr_old_ppa`` and
  ``wr_old_valid`` is low after a zero write.
* Reads of a logical line, from the acceptance of its write at ``wr_`` until
  its decision is taken at ``dec_``, are served from the transaction layer's
  write queue. A freed line can be reused while an old mapping is still
  visible, so the map must not serve those reads.
* The write queue is reset together with ``core_rst_n``.

Translation engine

* Every decision is applied to the engine's map in the order taken at
  ``dec_``. For a unique decision the engine writes the line to ``dec_ppa``.
* Freed lines are returned on ``fp_``. A line is offered on ``fp_`` only when
  it is free, and at most once until it is freed again.
* The engine keeps a reserve of free lines at least as large as the filter's
  line queues, which is 68 (FP_DEPTH of 8 in each of eight slices, counting
  those on their way to it, and four in the top's pool). With that reserve, a
  slice that waits for a free line always receives one.
* The engine's map is reset together with ``core_rst_n``.

DRAM read path

* A verify read issued after the unique decision of its line has been taken at
  ``dec_`` returns the data written for that decision.
* Exactly one response is returned for every request, with its tag, and only
  while a credit is held.
* The credit counter is reset together with ``core_rst_n``. Every verify
  outstanding at a core reset is discarded and never delivered on ``vrsp_``.

Latency
-------

Latency is counted in ``core_clk`` cycles from the cycle in which ``wr_valid``
and ``wr_ready`` are high to the cycle in which ``dec_valid`` is high, without
contention and with every queue empty. Each register on the path adds one
cycle.

Miss (unique, no match):

===== ====================================================================== ==============
Cycle Register                                                               Place
===== ====================================================================== ==============
1     ingress register                                                       spine middle
2     signature stage 1 (fold)                                               spine middle
3     signature stage 2, drives the operation bus                            spine middle
4     operation port register, set address to the table macros               slice edge
5     table macro output (read)                                              slice
6     table read-data register (four ways and their parity)                  slice
7     decision port register (``dq_``), loaded by compare and allocate       slice edge
8     receive buffer beside the slice's column                               spine
9     lane register of the west or east merge                                spine
10    lane buffer                                                            spine east end
11    choice stage (the arbiter's winner)                                    spine east end
12    decision port register (``dec_``)                                      spine east end
===== ====================================================================== ==============

A miss takes 12 cycles in every slice, the specification's limit of 12, also
when its write releases a line in the same slice, because a write's release
leaves the ingress register a cycle ahead of its lookup and issues first. The
compare of cycle 6 reads the ways from the read-data register.

Zero:

===== ============================================= ==================
Cycle Register                                      Place
===== ============================================= ==================
1     ingress register                              spine middle
2     zero decision register (zero detect, lpa)     spine middle
3     zero-path input register                      spine east end
4     choice stage (the arbiter's winner)           spine east end
5     decision output register (``dec_``)           spine east end
===== ============================================= ==================

A zero write takes 5 cycles, against the same limit. Zero decisions have
strict priority at the decision port. The latency of a duplicate and of a
unique decision after a failed verify includes the verify read and is not
bounded by the filter.

Throughput
----------

The filter sustains one write per ``core_clk`` cycle for a mix of 50% unique,
30% duplicate and 20% zero lines, with duplicate contents spread over the
signatures and a verify read latency of 180 cycles, while ``dec_ready`` and
``vreq_ready`` stay high. The specification's limit is 1000 writes in 1000
cycles, measured over 10,000 writes after 1,000 writes of warm-up, so
``wr_ready`` must not fall in that window. Repeated content, whose copies all
fall in one set, keeps the same rate: copies beyond the tracker depth are
decided unique with the overflow flag. The one exception is a slice that takes a
lookup in every cycle: because its write buffer is single ported, each verify
response delivered to it holds the operation bus for one cycle, so a run of N
such copies whose writes release no line in that slice is taken in at most N
cycles plus one for each of its verify responses. Such a run starts from full
free-line queues.
