Specification
=============

The filter is built at two levels. The top level ``ddf_top`` holds the shared
logic in a spine along the long axis of the die. The slice ``ddf_slice`` is
hardened once and placed eight times, four on each side of the spine, and slice
k owns every signature whose bits 2:0 equal k. The behaviour at the ports is
given in the Interface document, and this document describes how it is built.

================ ======================================================
Item             Value
================ ======================================================
clocks           ``core_clk`` 909 ps, ``fabric_clk`` 2.5 ns
modes            ``func``, ``shift`` (both clocks 10 ns, ``scan_en`` = 1)
TRACKER_DEPTH    22 (16 to 40 accepted), slice parameter
OP_CREDITS       12 operation words per slice
VQ_CREDITS       2 verify requests per slice
DQ_CREDITS       4 decisions per slice
FP_DEPTH         8 free lines per slice
RSP_DEPTH        8 responses in the top's receive buffer
RSP_WAIT_MAX     4 cycles before a response holds the operation bus
================ ======================================================

``ddf_top`` instantiates ``ddf_slice`` without a parameter override, so the
slice default is what is built.

Units
-----

Top level, in the spine:

================ ==========================================================================================
Unit             Function
================ ==========================================================================================
ingress          ``wr_`` registers and zero detect over 512 bits
signature        fold of the line into 35 bits, then the mix, in two pipeline stages
broadcast        one operation word per cycle from the middle of the spine to every slice, operation credits per slice
verify port      request buffers per slice and arbitration to ``vreq_``, response receive buffer and delivery to the slices
decision port    column buffers, merge of the west slices, arbitration of the zero path and the slices, ``dq_accept`` pulses
free lines       ``fp_`` register and distribution to the slice queues, emptiest first
registers        AHB-Lite slave, ERRINJ crossing, event counters read through a handshake
reset and clock  reset synchronizers, reset pipeline to the slices, clock-gate and synchronizer wrappers
================ ==========================================================================================

Slice:

================== ====================================================================================
Unit               Function
================== ====================================================================================
port registers     every slice input and output is registered at the slice edge
operation queue    OP_CREDITS words in arrival order, without line data
table pipeline     read of four ways, compare, count update, forwarding, write of one way
write buffer       64 line slots in two ``ddf_buffer_ram`` (line bits 255:0 and 511:256)
tracker            TRACKER_DEPTH entries for verifies in flight
verify compare     512-bit compare of a response with its buffered line, in two halves
free-line queue    FP_DEPTH lines for allocation
freed-line queue   freed lines waiting for a decision to carry them
output queues      decisions, verify requests and event pulses, bypassed when empty
initialisation     writes all 256 words of each way invalid after every core reset
================== ====================================================================================

Slice ports
-----------

Every port of ``ddf_slice`` is on its spine edge and is registered inside the
slice at that edge.

=============== === ===== ===========================================================================
Port            Dir Width Description
=============== === ===== ===========================================================================
core_clk        in  1
core_rst_n      in  1     synchronized and pipelined by the top, sampled synchronously
scan_en         in  1
test_mode       in  1
scan_in         in  4     stitched by the flow
scan_out        out 4     tied low in RTL, stitched by the flow
op_lookup       in  1     the word carries a lookup for this slice
op_release      in  1     the word carries a release for this slice
op_line         in  512   new line, with ``op_lookup``
op_sig          in  32    new signature bits 34:3 (set ``op_sig[7:0]``, tag ``op_sig[31:8]``)
op_lpa          in  30    logical line, with ``op_lookup``
op_old_ppa      in  30    old line, with ``op_release``
op_old_sig      in  32    old signature bits 34:3, with ``op_release``
op_credit       out 1     one pulse per word taken from the operation queue
vs_valid        in  1     verify response, always accepted
vs_line         in  512
vs_entry        in  6     tracker entry
vs_gen          in  1     generation
vs_status       in  6     bit 0 poison
vq_valid        out 1     verify request
vq_ppa          out 30
vq_entry        out 6
vq_gen          out 1
vq_credit       in  1     one pulse per request place granted by the top
dq_valid        out 1     decision
dq_lpa          out 30
dq_ppa          out 30
dq_kind         out 2     1 duplicate, 2 unique, 3 free-only
dq_free_valid   out 1
dq_free_ppa     out 30
dq_flags        out 3     as ``dec_flags``
dq_credit       in  1     one pulse per decision place granted by the top
dq_accept       in  1     one pulse per decision of a write of this slice taken at ``dec_`` (see Decisions and free lines)
fp_valid        in  1     free line for the slice's queue
fp_ppa          in  30
fp_credit       out 1     one pulse per line taken from the free-line queue
ev_overflow     out 1     one-cycle event pulses
ev_verify_fail  out 1
ev_parity       out 1
ev_stale        out 1
inj_parity      in  1     invert the parity bit of the next table word written
init_done       out 1     the table is initialised
=============== === ===== ===========================================================================

The channels across the slice edge are credit based and insensitive to
latency. After each core reset the top grants VQ_CREDITS and DQ_CREDITS, and the
slice, once initialised, grants OP_CREDITS and FP_DEPTH, all as single pulses.
The top sends a write's release as the write enters the signature stage, a
cycle ahead of its lookup, so a word carries the lookup of one write and the
release of the next. A word with ``op_lookup`` and ``op_release`` set for one
slice uses one credit, and the slice applies its lookup first, so each write's
release is still applied before its lookup.

A lookup writes its line into the write buffer and a response reads a buffered
line. Both use the single-port buffer macros one cycle after their port
registers, so the top never presents ``op_lookup`` and ``vs_valid`` to one slice
in the same cycle. A response waits in the top's receive buffer instead. The
pick passes over responses that are already offered, so a response whose slice
takes a lookup does not block the responses behind it. Only when a response has
waited RSP_WAIT_MAX cycles and the receive buffer is full does the top hold the
operation bus for one cycle to let it through. Responses for different slices
never block each other.

The operation word and the response line reach each column from registers of
their own in that column's segment of the spine. The operation copy loads from
the stage registers whenever the stage holds a word for that column, and
``op_lookup`` and ``op_release`` mark the cycle that counts. A response passes
an offer register beside the receive buffer before its column copy, one cycle
that the miss latency of 12 cycles already includes.

The release fields of the operation copy (``op_old_ppa`` and ``op_old_sig``)
load from the ingress head register, which holds the old fields of the write at
the head of the ingress queue and the slice that its release goes to. The
register is loaded a cycle ahead, from the ``wr_`` port when an accepted write
becomes the head (the queue is empty, or its only entry leaves) and from the
other entry when the head leaves while both entries are occupied. The copies
therefore load from flops across the spine, and the read pointer selects
between the entries only within the ingress.

Table pipeline
--------------

Each way of the table is one ``ddf_table_ram`` (256 x 64), and one word holds
one entry.

======= ======== ===========================================
Bits    Field    Use
======= ======== ===========================================
63      parity   even parity, the XOR of bits 62:0
62      valid
61:54   count    reference count, 255 is sticky
53:24   pointer  physical line
23:0    tag      signature bits 34:11
======= ======== ===========================================

A table operation (release, lookup or giveback) takes three cycles. In its
issue cycle t the set address is presented to all four macros. In cycle t+1 the
macros deliver the four ways, which are loaded with their parity bits into the
read-data register. In cycle t+2 the ways come from the read-data register or
from the forwarding register. They are checked for parity and compared with
the operation's tag and pointer, a way is selected, and the new set is loaded
into the forwarding register.

The forwarding register holds the whole set, all four ways as the last
operation left them, with that set's address and a flag for each way changed
since it was last written to its macro. The victim register holds one more
set in the same form. The macros hold every other set. When an operation on
another set reaches the compare stage and the forwarding register has changed
ways, its set moves to the victim register if that is free or holds the same
set (the flags of both are kept). Otherwise the changed ways are written to
their macros in that cycle (the write-back). The forwarding register then
takes the new operation's set. The victim register is written to the macros
in a cycle in which no operation waits to read them. A run of operations on
one set therefore writes each macro at most once, and a set that the
operations keep returning to, such as a hot set among others, stays in the
two registers. Issue follows these rules:

* An operation whose set equals that of the newest table operation in the
  pipeline (or, with none in flight, that of the forwarding register) takes
  the set from the forwarding register in its compare cycle and reads no
  macro.
* An operation that follows one on another set, and whose own set the
  forwarding register will hold in the next cycle, reads no macro either. In
  that cycle the operation ahead writes the set back, and the read-data
  register loads it from the forwarding register.
* An operation whose set the victim register holds, or takes in this cycle,
  reads no macro. The read-data register loads the set from the victim
  register in the next cycle.
* Any other operation reads all four macros, which hold its set. It waits only
  while a write-back takes the macros in its issue cycle.
* A lookup or a giveback issues only when the free-line queue holds a line that
  no earlier operation in the pipeline has reserved, and a release or giveback
  only when the freed-line queue has a place for its line.

Back-to-back operations on one set therefore issue on consecutive cycles, which
is the count forward of one cycle. An operation that
changes no way (a count at 255, a miss in a full set, a release that finds no
way) writes nothing and holds no read. Three operations on one set, one on
another set and one more on the first set run as follows, from an empty victim
register (R issue and read, I issue without a read, D read-data register from
the macros, F read-data register from the forwarding register, C compare, V the
set that the compare replaces moves to the victim register, W write-back of
that set):

==== === === === === === === ===
Op   t   t+1 t+2 t+3 t+4 t+5 t+6
==== === === === === === === ===
A    R   D   C
B        I   D   C
C            I   D   C
D                R   D   C V
E                    I   F   C W
==== === === === === === === ===

E issues right behind D, whose compare moves E's set to the victim register in
t+5. A read of a third set can issue in t+5, but not in t+6, whose write-back
takes the macros because the victim register then holds the other set. That
set is written back in the first later cycle without a read.

The read-data register takes the macro read out of the count-forward loop. The
macro read and its wire to the register form a stage of their own, about 240 ps
with the 10% derate of the macro's typical view. The loop runs from the
read-data and forwarding registers through the compare to the forwarding
register. The incremented, decremented and insert words of every way are
computed beside the compare, so only the forward multiplexer, the compare, the
way select and one entry multiplexer are in series. At the slow corner that
path is estimated at about 472 ps (clock to output 95, forward multiplexer 50,
compare 140, hit fan-out 45, select 67, entry multiplexer 75), and with setup
(40), uncertainty (27) and 5% OCV it needs about 565 ps of the 909 ps period.
The 64-bit parity check runs beside the compare. LVT cells may be used on this
loop. The loop itself has no multiplexer for the load of the read-data register
from the forwarding or the victim register. That choice is a three-input
multiplexer in front of the read-data register, added to the macro read stage,
and it adds one load to every bit of the forwarding register.

A miss takes its line from the free-line queue in the compare cycle, and a
freed line goes to the freed-line queue in the same cycle. After a core reset
the pipeline writes all 256 words of the four ways invalid, one address per
cycle in all four macros, and then raises ``init_done``. The error injection
inverts the parity bit of the next way that an operation changes, in the
forwarding register and so in its macro at the write-back.

Tracker, write buffer and verify compare
----------------------------------------

A match with an idle tracker entry allocates the lowest-numbered idle entry and
toggles its generation.

================= ===== =====================================================
Field             Bits  Use
================= ===== =====================================================
state             2     idle, waiting for order, requested, resolved
generation        1     toggles on allocation, returned in the verify tag
pointer           30    matched line
tag               24    matched tag, for the giveback
set               8     set of the match
lpa               30    logical line of the write
slot              6     write-buffer slot of the line
sequence          8     number of the slice's last decision before the match
================= ===== =====================================================

The slice numbers its decisions of writes and counts ``dq_accept`` pulses. An entry's
verify request is queued once the accepted count has passed the recorded
sequence, which keeps a read of a just-allocated line behind the decision that
allocated it. The slice's decision queue and the top's buffers hold far fewer
than 128 decisions of one slice, so the 8-bit sequence compares without
ambiguity.

Every lookup takes a write-buffer slot when it arrives, and its line is written
one cycle after the port register. A miss or an overflow returns the slot when
it is decided, and a match keeps it until its verify completes. At most 40
slots are held by verifies, 8 by queued lookups and 2 by the pipeline, so 64
slots never run out.

Slots are allocated lowest first. At the built depth no more than 32 slots are
held, and a returned slot reaches the slot map a cycle late, so the lowest free
slot is always below 40. Slots 40 to 63 are therefore never allocated at this
depth, and their part of the slot search changes no outcome.

A response is compared in four cycles. The port register holds the response.
In the next cycle the tracker entry gives the slot and the generation, the
buffer macros are read and the response line moves to a compare register. Each
half of the line is then compared beside its macro and reduced to one bit,
and in the last cycle the two halves and the poison bit give the outcome.
Outcomes queue in response order and free their entries as they move to a
staging register. Any outcome other than an equal line is a giveback, which
issues once the operation words received before its response have finished
and so joins the operation order. An equal line needs no table operation and
takes no issue cycle: its duplicate decision enters the decision queue from the
staging register in a cycle whose compare stage makes no decision, and it holds
the operation words back only after it has waited a cycle for one. A response
for an idle entry or with the wrong generation is dropped and pulses
``ev_stale``.

Decisions and free lines
------------------------

A decision leaves the slice with its oldest waiting freed line attached. The
freed-line queue holds 16 lines, which covers the release rate of the normal
workload. A slice holds freed lines back while it has no decision to carry
them, and makes a free-only decision only when its freed-line queue holds at
least 8 lines or its oldest freed line has waited 63 cycles since it entered
the queue. Each queued line carries its arrival cycle modulo 256 for that age.
A duplicate decision and a decision of the compare stage can be made in the
same cycle, and the decision queue takes both, the duplicate first, so a
duplicate never waits for a cycle of its own.

The slice counts the decisions of writes that it has made and the ``dq_accept``
pulses it has received, and a verify request leaves only when every decision
made before its match has been accepted. Free-only decisions take no pulse and
are not counted, so the top may deliver their lines in any order.

At the top, each slice sends its decisions to a receive buffer of DQ_CREDITS
entries beside its own column. The four west slices (0 to 3) are merged at the
middle of the spine and the four east slices (4 to 7) near the east end, each
merge taking one decision a cycle round robin into a lane register. Each lane
feeds a lane buffer at the east end, so the east-end arbiter chooses only among
local registers. The winner is written into the choice stage, a register of
its own, which takes a word whenever it is empty or its word moves on, a
decision that depends on registers alone. From the stage the word goes into the
port register, which drives every ``dec_`` output from its own flops, or into a
spare entry behind it when the port register is held; the stage keeps its word
while the spare is full, so a held port has three words chosen ahead of any
that arrive later. ``dec_valid`` and the spare's valid flag are flops, and the
spare loads on every cycle in which it is empty. ``dec_ready`` selects
between the next word and the held word at the input of the port register, one
multiplexer in front of each flop, so it reaches 107 flops: the 96 decision
bits and the 8-bit slice source of the port register, ``dec_valid``, the
spare's valid flag and the register of the accept pulses. The ``vreq_`` port
keeps a two-entry queue with registered write and read pointers, whose data is
selected by the read pointer, so ``vreq_ready`` reaches three flops.

Verify requests reach that queue through a tree of two-input nodes, one in each
column and one in each half of the spine, each with a buffer of two requests,
and a root choice between the halves. Every node and the root take their two
inputs in turn while both wait. The order of requests from different slices is
otherwise free, but a slice that holds a request in its receive buffer at the
top is passed by at most seven requests of the other slice in its column before
its next request leaves at ``vreq_``. Six of them can already wait in the two
node buffers and the port queue, and the column node can grant one more first.

Every clock-gate enable at the top comes from flops, never from a port,
because a gate is clocked one tree level before its registers. A register
whose contents are read only while a valid bit is set (an ingress entry, the
free pointer, a port queue entry) loads on every cycle in which it is free,
and the valid bit alone takes the port's valid. No gate clocks more than 128
flops. The ingress head register is not gated. It loads on every cycle in
which the queue is empty, and otherwise only when the head leaves, which is
decided by the credit check too late for a gate enable.

===== ====================================================================
Order Rule at the east-end arbiter
===== ====================================================================
1     A zero decision is always served first.
2     A freed line that has waited POOL_WAIT (63) cycles in a freed-line
      pool leaves on a free-only decision of its own when the lane chosen
      next carries a freed line.
3     A lane whose buffer is full, or whose merge holds a decision of a
      slice short of operation credits, is served before the other lane.
4     Otherwise the west and the east lane take turns.
5     A freed-line pool sends a free-only decision of its own when no other
      decision is pending at the port.
===== ====================================================================

Within a merge, a slice short of operation credits goes ahead of every other
slice once a decision of a write is at the head of its receive buffer, because
the slice is about to stop the ingress. A slice is short when two or more of
its words have not been returned. A full receive buffer goes next, and the
remaining buffers take turns. A decision of one slice is never reordered with
another decision of the same slice.

Only decisions of writes travel on the lanes. A free-only decision at the head
of a receive buffer leaves on the merge's free lane, one line a cycle, into the
freed-line pool of that lane at the east end, whatever the merge chooses for
its lane in that cycle. Each pool
holds four lines with their arrival cycles, and the merge holds a credit for
each place. A freed line may ride on any decision, of any kind and from any
source, that carries no other freed line, so zero decisions also return freed
lines. The two pools give their oldest lines in turn to the decisions chosen
without a freed line, an aged line first. A line that has waited 63 cycles
takes a cycle of the port on a free-only decision when the next lane decision
carries a line of its own, which happens only under loads in which every
decision carries a freed line. With ``dec_ready`` high, a freed line left the
filter at most 155 cycles after the release that freed it in the bench's
prefilled loads from the bench's start (``test=workload`` and
``test=repeated``).

Free lines enter the ``fp_`` register at the east end and go to the slice whose
queue is emptiest, by the top's count of ``fp_credit`` pulses. Every line
passes through a pool of four entries at the middle of the spine, so the filter
takes at most 68 free lines, FP_DEPTH for each slice and four for the pool.

No slice pin is more than about 510 um of wire from the top register that
drives or receives it. Signals whose unit sits at the far end of the spine
(``fp_``, ``dq_accept``, ``init_done``, ``inj_parity`` and the reset pipeline)
are registered once more at the middle. Each of these channels counts pulses or
is credit based, so the added cycle changes no outcome. A delayed
``dq_accept`` only holds a verify request longer. The ``ev_`` pulses pass a
register in every column (see Event counters).

Event counters
--------------

The counters stand at the west end of the spine. The slices' event pulses reach
them through a chain of one register stage per column, which starts at the east
end. For each kind of event (overflow, verify fail, parity, stale), a stage
adds the pulses of its own column's two slices to the count that it receives
from the stage east of it. Every stage therefore starts at the slice pins of
its column and is placed there, so that no hop between registers needs to be
longer than about one column pitch (256 um). The four pulses of a decision taken at
``dec_`` (zero, duplicate, unique, freed) join the chain at the east end, and
the write pulse joins it in column 1, beside the ingress. The stage of column 0
loads the increment register, and each counter adds its increment to its low
byte and registers the carry into each next byte. A register read waits while
the addressed counter has a carry in flight, so a copy never holds a counter
whose upper bytes are incomplete.

Bits 31:24 of a counter first change after 2^24 events, about 15 ms at one
event a cycle, and bit 31 only after 2^31 events. No simulation of the design
reaches either count, so the adder of the top byte is not exercised by the
testbench, and a fault there survives the mutation check. The carries are
proved instead (``formal/counters.sby``, k-induction with Yices, in CI): at
every cycle out of reset, each counter plus the carries in flight equals the
sum of its increments since reset, modulo 2^32, and a counter without a carry
in flight equals that sum. With bit 31 of the top byte held at 0 the
induction step fails and the proof gives no pass.

The lag is counted from the edge at which the event is registered to the edge
at which the counter's low byte holds it.

======================== ================================ ====================================== ======
Event                    Registered at the event's edge   Registers after it                     Cycles
======================== ================================ ====================================== ======
slice event, column c    the slice's event register       stages of columns c to 0, increment,   c + 3
                                                          low byte
decision taken at dec\_  accept pulse register            stages of columns 3 to 0, increment,   6
                                                          low byte
write taken at wr\_      stage of column 1                stage of column 0, increment, low byte 3
======================== ================================ ====================================== ======

The longest lag is 6 cycles, for the slices of column 3 and for decisions, and
a read copy taken at an edge holds every event at least 7 cycles older,
against the 8 cycles that the Interface document allows. The chain registers
have no reset. The slices, the decision port and the ingress are reset
together with the counters and flush the chain within 6 cycles, while a core
reset holds the counters for at least 8 cycles.

Floorplan
---------

The die has an aspect ratio of 4:1. Its width is that of four slices and three
plain channels of 8.064 um, plus a small margin at each end, about 1,020 um, and
its height is a quarter of that, about 255 um. Two rows of four slices lie north
and south of the spine, which takes the height that the rows leave, about 90
um. The south row is the same block mirrored about the x axis (MX), so every
slice faces the spine with its pins. Column c (0 at the west end) holds slice 2c
in the north row and slice 2c+1 in the south row. The plain channels hold no
cells and carry routing only.

=============== ========================= ==========================================
Region          Size (um)                 Position
=============== ========================= ==========================================
die             about 1,020 x 255         width from the slices, height width / 4
south row       4 x 247.968 x 79.920      along the south edge, MX
spine           about 1,016 x 90          between the rows
north row       4 x 247.968 x 79.920      along the north edge
columns         247.968 wide              pitch 256.032 from the west end of the rows
plain channels  8.064 wide                between the columns of each row
=============== ========================= ==========================================

The spine holds every top-level cell. Ingress, signature, broadcast and the
verify port stand at the middle, the decision port and free-line distribution
at the east end, and the AHB registers, counters and crossings at the west
end. The top routes over the slices on M6 and M7 only.

============ ================================================ =========
Edge         Pins                                              Layer
============ ================================================ =========
north        ``wr_`` over the middle two columns               M7
south        ``vreq_``, ``vrsp_``, ``core_clk`` at the middle  M7
east         ``dec_``, ``fp_``                                 M6
west         ``ahb_``, ``fabric_clk``, resets, scan, test      M6
============ ================================================ =========

The slice outline is 247.968 x 79.920 um (19,818 um2), set from the synthesised
netlist at depth 22 to give the specification's 53% utilization of cells and
macros, which was measured at placement. The six macros take 5,921 um2 (four
table macros of 16.72 x 42.0 um and two buffer macros of 33.25 x 46.8 um). The
outline is fixed at RTL freeze.

The six macros lie along the outer edge with their pin edges (left edge, M4)
facing logic channels at least 14 um wide. The buffer macros stand at the two
ends, the west one mirrored (MY) so that both face inward, each with its half
of the verify compare and with line bits 0 to 255 or 256 to 511 on the pins
below it. The four table macros stand between them in two pairs, each pair
facing across its own channel, with the table pipeline in the logic band below.
Along the edge the macros take 133.4 um and the four channels 56 um, which
leaves about 58 um for the pipeline's logic beside the pairs.

The slice has 1,353 signal pins on its spine edge, alternating on M3 and M5 in
bit order and grouped by port, with ``core_clk`` at the middle of the edge.
They need an average pitch of 0.17 um, so each layer carries a pin about every
seventh M5 track or ninth M3 track.

Wiring budget
-------------

The busiest cross-section of the spine lies just east of its middle, where the
operation and response buses to the east half meet the merged west decision
lane and the free lines for the west half. The decision and verify-request
lanes of each slice run over its own row on M6 and are not counted here.

====== ===================================================================
Count  Wires at the cross-section
====== ===================================================================
636    operation bus (``op_line``, ``op_sig``, ``op_lpa``, old pointer and signature)
8      ``op_lookup`` and ``op_release`` of slices 4 to 7
525    response bus (``vs_line``, ``vs_entry``, ``vs_gen``, ``vs_status``)
4      ``vs_valid`` of slices 4 to 7
97     merged west decision lane to the east end
31     zero-path decision lane to the east end
34     free lines for the west half (``fp_ppa`` and four valids)
17     credits and accepts (``op_credit``, ``vq_credit``, ``fp_credit``, ``dq_accept``, merge)
20     event counts of slices 4 to 7, decision pulses, ``init_done`` of slices 4 to 7
8      ``inj_parity`` and reset pipeline of slices 4 to 7
10     scan of slices 4 to 7, ``scan_en`` and ``test_mode``
1,390  total
====== ===================================================================

Across 90 um, M4 (0.048 um pitch) gives 1,875 tracks and M6 (0.064 um pitch)
gives 1,406, 3,281 in all. After 25% for power straps and router efficiency
about 2,460 remain, so the cross-section uses about 57%. A spine of 70 um would
already carry the buses at about 73%, and the 4:1 die with the measured slice
outline gives the rest. Each row offers about 1,250 M6 tracks, and its busiest
point, just west of the middle, carries the decision and request lanes of two
slices (about 274 wires). Global route of the first top placement confirms the
budget before the outline is frozen.

Clocking
--------

``core_clk`` enters at the middle of the south edge. Two trunks of equal shape
rise on M7 through the plain channel at the middle of the south row to the
centre of the spine, split on M6 to the two quarter points (256 um either side
of the middle), and split again to the four column centres. The first, the
H-tree, drops on M7 from each column buffer to a tap buffer beside each of the
column's two slice clock pins, so that every slice has one tap, reached over
the same buffers and the same length of about 557 um (128 up, 256, 128, and 49
to the tap buffer). The second, the spine trunk, runs in its own row 10 um
below the centre of the spine, so that the H-tree's wires have their band to
themselves, and ends at a register root and a clock-gate root per column, from which the tree builder makes the top's trees
in that column. Every clock gate is copied so that each copy drives at most 24
flops straight, and the copies are the sinks of the gate trees. Buffers stand
only in the spine. ``fabric_clk`` has its own tree at the west end.

The insertion delay from the ``core_clk`` pin to any flop is split as follows
at the slow corner. The top's trees are balanced to the slices' flops, so the
slice path sets the insertion.

=========================================================== ========
Part of the 600 ps insertion limit, slow corner             ps
=========================================================== ========
port to tap: root, quarter, column and tap buffers, wire    300
slice pin to flop: slice tree and clock-gate copies         260
5% late derate on the two                                   28
spare                                                       12
total                                                       600
=========================================================== ========

The slice's tree is built to the same rule as the top's: its clock gates are
copied to at most 24 flops within 40 um and are sinks of the one tree, so a
gated flop is one gate below a leaf buffer. The slice's timing views are
written from the routed slice with its final SPEF, and their clock-tree path is
what the top's balance reads.

Resets
------

Each reset is synchronized in its own domain by ``ddf_sync`` at the west end,
and every flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Only control state is reset. The core reset reaches each
slice through a registered pipeline. A core reset alone discards the tables,
the trackers, the queues and the counters, and the slices then initialise their
tables. The top grants the slices VQ_CREDITS and DQ_CREDITS, waits for all eight
``init_done``, and then raises ``wr_ready`` and ``fp_ready`` and grants
RSP_DEPTH response credits. A fabric reset alone resets the AHB slave and
ERRINJ. A core-register read in progress is abandoned. The read and the ERRINJ
request use a four-phase handshake, and the slave raises a new request only
after it has seen the old acknowledge low. The core lowers its acknowledge
within 3 ``core_clk`` cycles of the request falling. At the rated clocks that is
well within the 4 ``fabric_clk`` cycles for which the slave stays in reset after
its request falls, when ``fabric_rst_n`` is low for its minimum, so the
acknowledge of an abandoned read is low before the slave leaves reset and never
answers a later read.

============ ===================================================================== =========
Reset        Path from the pin to the closed outputs                               Closed by
============ ===================================================================== =========
core_rst_n   two synchronizer stages, reset distribution register, output register 6th edge
fabric_rst_n two synchronizer stages, ``ahb_hreadyout`` register                   3rd edge
============ ===================================================================== =========

The core bound of 6 edges leaves margin over these four registers for a fall
that arrives close to an edge. It also holds at power-up, from any register
state, with ``core_rst_n`` low from time zero. ``core_rst_n`` must stay low for
at least 8 ``core_clk`` cycles and ``fabric_rst_n`` for at least 4
``fabric_clk`` cycles. After ``fabric_rst_n``
rises, the slave leaves reset at the 3rd edge, and ``ahb_hreadyout`` stays low
until then, so a transfer started in the first cycle after the reset waits in
its address phase and then completes normally. ``core_rst_n`` must be asserted together with the resets of the
transaction layer's write queue, the engine's map and the read path's credit
counter (see the Interface document, Interface requirements).

Power
-----

The slice grid uses M1 and M2 rails and M5 straps at a pitch of 2.7 um, which are
also its supply pins. The rows stop short of each memory, so the rail between a
memory and the first strap that crosses the rail is fed from one end only. At a
pitch of 5.4 um such a stub beside a table way dropped 1.12% in slice-signoff-4.
The top grid uses M8 and M9, with M6 and M7 straps that land on the slices' M5
straps and on the spine's rails. The static drop limit of 3% per rail is shared,
2.0% to the top and 1.0% to the slice, because the drops add. Each SRAM macro is
taken at 3 mW, 18 mW per slice and 144 mW for the 48 macros.

====== ========== ======== ========
Layer  Direction  Width um Pitch um
====== ========== ======== ========
M6     horizontal 0.288    5.4
M7     vertical   0.544    10.8
M8     horizontal 1.6      20
M9     vertical   1.6      20
====== ========== ======== ========

A slice draws its current through its own M5 supply straps, which are 0.12 um
wide, so most of the top's drop to a slice lies on those straps between the M6
straps that cross them. With M6 at 10.8 um and M7 to M9 at twice the pitches
above, each slice's supply fell by 35 mV (5.0%) in the full sign-off run of
top-route-1; the table's pitches bring it to 12.6 mV (1.8%) in a static
analysis of the slices' own power on the placed grid with the sign-off's sheet
resistances.

Test
----

Every flop is a scan flop (SDFH), swapped in by script before placement.
Chains are stitched by location, one clock domain to a chain. The slice has
four chains, and the top links them in series, so top chain j (0 to 7) enters
slice j at its chain 0 and leaves from its chain 3. Top chains 8 to 10 hold the
top's core flops and chain 11 its fabric flops. Clock gates are
``ddf_clock_gate`` wrappers of the ICG cell, with the test enable driven by
``test_mode``.

Budgets
-------

Latency
~~~~~~~

The registers of the zero and miss paths are listed in the Interface document,
section Latency. A miss takes 12 cycles through any slice, and a zero write 5,
against the specification's limit of 12. The plan's chain of 9 grew by the
slice's read-data register, by the lane buffer at the east end, which lets
the east-end arbiter choose among local registers only, and by the choice
stage between the arbiter and the port register. The choice stage came after
top-route-10, whose setup missed by 72.4 ps at SS from a lane buffer's read
pointer through the choice (22 cells, about 880 ps at SS) and about 300 ps of
wire into the port register at the east edge; with it the choice and the wire
to the port register each have a cycle. It leaves no cycle of margin on the
miss path. Every other queue on
those paths is bypassed when empty. Column stages on the buses were
left out, because each one would add a cycle and about 5,800 flops. The long
hops fit one cycle each. The operation bus runs about 510 um from the middle to
the farthest slice pin, the merged lane about 510 um from the middle to the
east end, and a west column buffer about 385 um to the merge register.

Throughput
~~~~~~~~~~

Each write makes at most one lookup and one release. With 80% nonzero lines
and the old line valid for most writes, a slice sees about 0.23 table operations
a cycle. Its pipeline takes one a cycle on one set and at least one every two
cycles on different sets, so it runs below half its capacity.

A duplicate holds a tracker entry and a buffer slot for about 205 cycles (180
read latency and about 25 in the pipeline, arbitration and compare). With 30%
duplicates spread over eight slices, each slice has 205 x 0.3 / 8 = 7.7 verifies
in flight on average, so depth 16 is twice that and the built depth of 22 about
three times. A match that finds the tracker full is decided unique with the
overflow flag instead of stalling, so repeated content in one set lowers the
share of duplicates found but not the rate. One slice completes at most
TRACKER_DEPTH / 205 verifies a cycle, 0.11 at depth 22.

The decision port carries one decision per write, so it has no spare capacity
at full rate, and its buffers absorb the variation in decision timing. Each
slice makes about 0.1 decisions a cycle and frees about 0.06 lines a cycle in
the normal workload. Freed lines ride on decisions of every kind, so free-only
decisions are rare and only take the port when no other decision is pending. The verify port carries 0.3 requests and 0.3 responses a cycle. The
``test=workload`` run measures the rate, and a depth script repeats it at 16
and 40.

Slice port budgets
~~~~~~~~~~~~~~~~~~

One set of budgets holds at all eight placements, so the slice is built and
signed off once. Every slice signal port is timed against ``core_clk`` from the
mean clock arrival of the slice's registers, which both sides of the edge take
as their reference.

========== ======== ======== ================================================
Direction  Max (ps) Min (ps) Meaning
========== ======== ======== ================================================
inputs     545      20       data arrives 60% of the period after the clock
outputs    545      0        the top needs 545 ps after the slice pin
========== ======== ======== ================================================

Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF. The period
of 909 ps is split at 545 ps. The top takes 60% because it carries the long
runs of the spine, and the slice keeps 364 ps from an input pin to its port
register and from its output register to the pin. The top's longest run, from
a register at the middle of the spine to the farthest slice pin, fills its
545 ps to about 475 ps at the slow corner.

=========================================================== ========
Top register to slice pin, slow corner                      ps
=========================================================== ========
clock to output of the top register (SDFH)                  95
fan-out buffer at the register                              40
repeated wire, 510 um on M4 and M6, about 55 ps per 100 um  280
drop to the M5 pin                                          10
5% late derate                                              21
setup uncertainty                                           27
total                                                       473
=========================================================== ========

Inside the slice the input side needs about 110 ps (buffer and wire to the port
register, setup of 40 ps, uncertainty and derate), and the output side about
145 ps, which leaves the slice more than 200 ps on either side. The return
direction is easier for the top, which needs about 330 ps from the slice pin
to its register.

The minimum delays bound hold. The top may change an input no earlier than
20 ps after the slice's mean clock arrival, and the slice changes an output no
earlier than that arrival. Both rest on the clock. A top register that is
clocked earlier than the slice's registers launches its data earlier by the
same amount, and one that is clocked later captures later, so the top's
register trees in each column must be balanced to the clock arrival at the
slice's registers as routed, not only at its clock pin. With the trees
balanced, the top register's clock to output adds to the 20 ps of the input.
The clock paths of the two sides share only the ``core_clk`` port net, because
the slices are clocked through the H-tree and the top's registers through the
spine trunk (see Clocking). The OCV of both trunks down to the column node,
about 250 ps on each side at SS, therefore costs about 25 ps of hold at every
slice boundary with the 5% derates, and the split below charges it to the top's
share.

The budgets are checked at every placement on the routed databases, read flat
with every level's extracted parasitics. The slack of each path through a
slice port is split at the edge of its budget. The slice counts its clock from
its own clock pin, as its sign-off does, and OpenSTA takes a port delay from
the late clock arrival of its reference at a launch and from the early arrival
at a capture. With p the clock arrival at the first cell behind the slice's
clock pin and f the mean arrival at the instance's flops, each early or late,
the edges are these:

============== ==============================================================
Check          Edge of the budget
============== ==============================================================
input setup    p early + (f late - p late) + 545 ps
input hold     p late + (f early - p early) + 20 ps
output setup   one period + p late + (f early - p early) - 545 ps
output hold    p early + (f late - p late)
============== ==============================================================

At an input the top's share runs from the top's launch to the edge and the
slice's share from the edge to its capture. At an output the slice's share
runs from its launch to the edge and the top's from there. The slice's share
is read without the flat path's credit for the clock path that both sides
share, and the top's share is the rest, so the two add up to the flat slack.
Arrivals are taken at the input pin of
the first cell that receives the port net, so each side answers for the wire
that it drives, and the clock uncertainty falls to the side that captures.
That cell's delay follows the transition that the other side delivers, where
the slice's sign-off assumed the port's driving cell, so a slow transition
from the top shows in the slice's share of an input. A
negative share misses the budget even where the flat path meets timing,
because each side was signed off against the budget alone. The slice's own
sign-off takes the register nearest the mean as its reference and models the
driver at its pins, which the split leaves out. In the shift
mode the top's own ports are budgeted at 40% of the 10 ns period, which the
slice's split does not describe, so only hold is split there and setup in
shift is judged flat.

Tracker depth
~~~~~~~~~~~~~

TRACKER_DEPTH is the slice's size parameter. Every depth from 16 to 40 keeps the
throughput, because the overflow rule decides the excess matches unique, so the
depth was chosen by area. The first synthesis of the slice by the project's
flow gave these cell counts.

============= ==========
TRACKER_DEPTH Cells
============= ==========
16            19,954
20            21,272
22            21,972
24            22,474
32            24,975
============= ==========

Depth 22 is the one nearest the slice estimate of 22,000 cells and is the
default of ``ddf_slice``. The throughput at depths 16 and 40 is measured by the
project's depth script.

Cells
~~~~~

The counts are those of ``stat`` on the synthesised netlist, before the scan
swap, taps and repair, and include the clock gates and the slice's six macros.
About 6,000 to 8,000 repeaters of the long buses come on top of them at
placement.

The plan's estimates are kept below as the plan made them. The measured sizes
beside them were made by ``scripts/unit_sizes.py``, for the slice at commit
8f9dbc5 (RTL of d3b562a) and for the top at commit d21741c (RTL of 90286e3).
The script builds the flat netlist of each level with the flow's own synthesis
target, then synthesises the level again with the same settings but with every
first-level unit kept as a module of its own. The totals are those of the flat netlist and the split by unit comes from
the second run. Logic cannot be shared or removed across a unit boundary there,
so the slice's units add up to 358 cells more than the flat slice. The top's
units add up to 383 cells fewer than the flat top, since ABC maps the flat
netlist differently, and that difference was not traced further. The flop
counts agree.

=========================== ====== ====== ================================ ========== ==========
Slice unit                  Flops  Cells  Plan part                        Plan flops Plan cells
=========================== ====== ====== ================================ ========== ==========
``ddf_slice`` itself        1,311  3,158  port registers                   1,350
``u_tracker``               2,587  5,880  tracker (depth 22)               2,400
``u_issue``                 1,554  4,237  operation, free and freed queues 1,800
``u_pointers``              263    1,066
``u_table``                 642    3,872  table pipeline and forwarding    660
``u_verify``                542    1,304  compare register, output queues  1,050
``u_output``                913    2,537
``u_slot``, clock gates     0      173
sum of the units            7,812  22,227
flat netlist                7,812  21,869 slice total                      7,260      22,000
=========================== ====== ====== ================================ ========== ==========

The registers of ``ddf_slice`` itself are mostly its port registers, with the 70
flops of the write buffer's slot map. The freed-line queue lies in ``u_output``.
The slice comes within 1% of its cell estimate, with 552 flops more than
planned. Its outline was set from the first synthesis at depth 22, 21,972 cells
(see Floorplan).

=========================== ====== ====== ================================ ========== ==========
Top unit                    Flops  Cells  Plan part                        Plan flops Plan cells
=========================== ====== ====== ================================ ========== ==========
``u_ingress``               1,878  5,428  ingress and signature            1,850
``u_broadcast``             2,600  5,544  none
``u_response``              6,860  13,001 response buffer and delivery     4,750
``u_request``               1,290  3,313  decision and request buffers     4,000
``gen_lane[0].u_merge``     1,722  3,555
``gen_lane[1].u_merge``     1,722  3,569
``u_decision``              1,731  3,706
``u_counters``              461    1,850  registers, counters, free lines  500
``u_free``                  391    1,369
``u_ahb``                   59     306
``u_reset``                 37     95
``ddf_top`` itself          0      15
sum of the units            18,751 41,751
flat netlist                18,751 42,134 top total                        11,100     16,000
=========================== ====== ====== ================================ ========== ==========

The top holds 7,651 flops more than the plan, and the register names of the flat
netlist show where they are. The broadcast, for which the plan has no part,
holds the operation word once for each column (4 x 636 bits, 2,544 flops). The
verify port holds the response once for each column in the same way (4 x 520
bits, 2,080 flops), besides its receive buffer (8 x 523 bits, 4,184 flops) and
its offer register (520 flops), so the column copies make up its excess over the
plan. On the decision side each merge buffers DQ_CREDITS decisions of 96 bits
for each of its four slices (3,072 flops in the two merges), and the two lane
buffers of ``u_decision`` hold six words of 100 bits each (1,200 flops). The
registers, counters and free lines take 948 flops where 500 were planned, and
the ingress is on its estimate.

The top's cells grew further than its flops, from 1.4 cells a flop in the plan
to 2.2. Every flop is a DFFHQN, the kit's flop with a scan twin, whose only
output is inverted, so a register that drives a port or another register without
logic between them needs an inverter on each bit. In the flat netlist 6,693 of
the top's 7,349 inverters stand on a flop output, and in the broadcast 2,600
flops and 2,598 inverters make up nearly all of its 5,544 cells.

================================ ========== ========== ====== =======
Part                             Plan flops Plan cells Flops  Cells
================================ ========== ========== ====== =======
slice                            7,260      22,000     7,812  21,869
top, besides the slices          11,100     16,000     18,751 42,134
filter, eight slices and the top            192,000    81,247 217,086
================================ ========== ========== ====== =======

Limits
------

The specification's limits come from the customer's targets.

================================================ ==========================
Limit                                            Value
================================================ ==========================
setup and hold, both modes, SS 0.63 V 100 C      met at 1.1 GHz, 5% OCV
hold at FF                                       met
arrival spread across the eight taps             15 ps or less
core skew                                        100 ps or less
insertion delay, root to any flop                600 ps or less
hold buffers                                     under 10% of cell area
SLVT cells                                       28% of cells or less
plain channels between slices                    12 um or less
static IR drop per rail                          3% (top 2.0%, slice 1.0%)
zero and miss latency, uncontended               12 cycles or less
count forward on one set                         one cycle
throughput, normal workload                      1000 writes per 1000 cycles
================================================ ==========================
