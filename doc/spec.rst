.. ============================================================================
.. spec.rst : Penwortham-RTR router specification and physical plan
.. ============================================================================

=========================================
Penwortham-RTR Torus Router Specification
=========================================

1 Design
========

Penwortham-RTR is the router of one node chip in a three-dimensional torus.
It joins the node to its six neighbours (plus and minus X, Y and Z) and to the
node's messaging unit. All eight ports are valid/credit links that move one
64-bit flit per cycle in each direction at 800 MHz.

A packet is one to four chunks of 64 bytes, and a chunk is eight flits. Packets
are switched by virtual cut-through through a shared central buffer of 128
chunks, held in eight two-port banks of 128 x 64 bits. Routing is minimal and
adaptive, with a dimension-order escape layer under bubble flow control. A
packet may name one intermediate node, which is the static fault-avoidance
scheme of Nordbotten, *Fault-Tolerant Routing in Interconnection Networks*,
Chapter 4, Section 4.1.

The data flow of one packet is as follows. The input unit registers each flit
at the pin, computes the productive directions from the header, swaps in the
final destination at the intermediate node and checks the header and the
sender's credit. The head waits in the input's arrival queue until the
switch allocator gives it an output and a VC with enough downstream credit. A
packet whose output is idle when its head arrives takes the bypass: the output
takes its flits from the input's bus in the central block and never stores
them. Any other packet is banked, and its head entry joins its output's
departure queue at the grant. The input's staging line delays each flit until
its lane's write turn, so that flit k of every chunk lies in bank k of a chunk
that the input holds as a spare, and the link to each chunk after the head is
written behind the previous chunk. The output unit reads each chunk from bank 0 to
bank 7 in its own read turn, rewrites the header VC and drives the flits from
a register at the pin. Each chunk returns one credit to the sender when it is
freed after its last read, or when it passes on the bypass, and the last chunk
of an escape packet also returns the rest of the four credits that the packet
was charged.

Coordinates, ring sizes, reservations and error counters are held behind an
APB slave in its own clock domain. The design is one level, ``torus_router``,
in ASAP7. Two revisions are built from one frozen, scan-inserted netlist:
``base`` at 44% utilization and ``narrow`` with a strip taken off the east
edge at 48%. Scan flops are swapped in and the chains stitched once, on the
synthesis netlist, before either floorplan. Both layouts take that netlist and
may only size, buffer and swap like pins, and utilization is counted on it.

The units are listed below in the order in which they were built.

=========================================== ===== =============================================
Module                                      Count Function
=========================================== ===== =============================================
``rtr_buffer_ctrl``                         1     free map, spares, chunk links, packet queues
``rtr_switch_alloc``                        1     output and VC choice, credit, bubble rule
``rtr_read_sched``                          1     read turns, one per output, bank addresses
``rtr_input_unit``                          8     input register, checks, swap, bus to the
                                                  staging line, sender credit
``rtr_stage_line``                          8     seven-flit staging line, write turn, bypass tap
``rtr_route``                               8     productive directions across the wraparound
``rtr_output_unit``                         8     packet streaming, VC rewrite, output credit
``rtr_write_xbar``, ``rtr_read_xbar``       1     8 x 8 crossbars of 64 bits
``rtr_bank``                                8     wrapper of ``fakeregfile_128x64``
``rtr_apb_regs``                            1     APB slave and registers
``rtr_config_sync``, ``rtr_counter_sync``   1     configuration and counter crossings
``rtr_sync``, ``rtr_reset_sync``            many  synchronizer and reset synchronizer wrappers
``rtr_clock_gate``                          many  ICG wrapper
=========================================== ===== =============================================

Where the RTL departs from the first cut of the architecture plan, Section 10
gives the change and its reason.

The RTL was first frozen at commit 103427e. The failing ``shuffle`` run
(DR-25) reopened it for the lane change of Section 4, and the review of the
change (DR-28 to DR-40), the bench and the first layouts gave its later
changes. It is frozen again at commit f50cebb. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, recorded in
a run record or in the Penwortham-RTR Design Review, and CI measures coverage
at every landing.

Release 1.0 is the block of that freeze in both revisions. Release 1.1 adds
ECO 1, which lets an APB write clear an error counter and adds spare cells
(Section 10.2). Its RTL change is a patch applied to a copy, and its layout
is an ECO on the routed databases of release 1.0, so the frozen RTL and flow
still rebuild release 1.0.

2 Ports
=======

The ports are grouped by the die edge that they face. Each link port is
registered at the pin with no logic between pin and flop (Section 8). The
signals, header fields and registers are specified in the Penwortham-RTR
Interface Specification, and the pin counts per edge are derived in Section
9.3.

The table below summarizes the interfaces.

============================ ================== ====== ============== ===============
Interface                    Prefix             Edge   Pins per port  External delay
============================ ================== ====== ============== ===============
+X, -X links                 ``xp_``, ``xm_``   west   136            625 ps
+Y, -Y links                 ``yp_``, ``ym_``   north  136            625 ps
+Z, -Z links                 ``zp_``, ``zm_``   south  136            680 ps
Messaging unit 0, 1          ``mu0_``, ``mu1_`` east   132            812 ps
APB slave                    ``apb_``           south  81             4 ns of 10 ns
Clocks, resets and test      (see below)        south  24             (see Section 7)
============================ ================== ====== ============== ===============

The clock, reset and test pins are ``clk``, ``rst_n``, ``pclk``, ``presetn``,
``scan_en``, ``test_mode``, ``scan_in[8:0]`` and ``scan_out[8:0]``.

3 Packets and routing
=====================

3.1 Productive directions
-------------------------

The ring sizes (Sx, Sy, Sz, each 1 to 64) and the node coordinates are taken
from the configuration loaded at the last core reset release. For a target
coordinate t in a ring of size S, with own coordinate c, the distance is
delta = (t - c) mod S. A delta of 0 needs no move in that dimension. A delta
below S/2 makes plus productive, and one above S/2 makes minus productive. When
S is even and delta is exactly S/2, both directions are productive.

The target is the intermediate node while the header's intermediate-valid bit
is set, and the destination otherwise. A packet whose target is this node
leaves on ``mu0_out`` or ``mu1_out``, whichever has credit for the whole packet.

3.2 Virtual channels
--------------------

Each torus link carries three VCs. VC 0 is adaptive. VC 1 is the escape VC of
phase 1, used before the intermediate node. VC 2 is the escape VC of phase 2,
used after the intermediate node or when there is none. A packet is in phase 1
while its intermediate-valid bit is set and in phase 2 otherwise.

The allocator first offers a packet the productive torus outputs whose VC 0
has credit for the whole packet. Any packet may take VC 0 at any hop, whatever
VC it arrived on. Failing that, the packet uses the escape VC of its phase on
the dimension-order output, which is X first, then Y, then Z, the shorter way
round, and plus on a tie. The output unit writes the VC that was granted into
header bits [38:37]. On ejection it writes 0.

Among the outputs that qualify, the allocator prefers one that is free for the
packet's input. An output is free when no packet waits in its departure queues,
no bypass was granted to it in the cycle before, and it is idle or streaming a
packet of the same input. Among free outputs, or among all qualifying ones if
none is free, the lowest port index wins. Ejection takes the free port if only
one is free. When neither is free it takes the port with nothing queued, and
of two such ports the one whose current packet has fewer flits left.
Otherwise it alternates between the two ports for each input. Without this
preference two ejecting streams queued on one port while the other idled, and
the ``workload`` and ``shuffle`` runs lost throughput.

Short packets must not starve a long one of VC 0 credit. A queued packet is
credit-starved on an output when that output is one of its VC 0 candidates (a
productive torus output, or an ejection port), it is offered no output at all,
and another input's packet is granted VC 0 of that output in the same cycle.
Each output then holds one starved packet, chosen round robin by input when
several qualify, in the cycle after the starvation. While an output holds a
packet, its VC 0 is granted to that packet only, so the credits that return
collect until the packet fits, and no new starvation is recorded. The hold
ends when the packet is granted, on any output and VC, or when its queue is
found empty. The one-cycle delay keeps the round robin out of the allocation
cycle. Escape credits are
never held, because the rings must keep draining (DR-26).

3.3 Bubble rule
---------------

On the escape VCs a packet is charged four credits, the length of a largest
packet, whatever its own length. A packet that keeps to its escape ring needs
four credits, and a packet that enters a new escape ring needs eight, which
keeps room for one largest packet in the ring (Nordbotten, Chapter 2,
Section 2.4.5). The receiver returns the four credits as one for each chunk
that it frees and the rest, four minus the length, with the free of the
packet's last chunk. An escape VC of eight chunks therefore holds at most two
packets, and its free space comes in whole packet slots.

One case does not enter a new ring: a packet that arrived on the same escape VC
from the same ring and keeps its direction. For example, a packet that arrived
on ``xm_in`` with VC 2 and leaves on ``xp_out`` with VC 2 keeps its direction.
Injected packets and packets that change dimension or phase always enter a new
ring.

The first rule charged a packet its own length, plus four to enter a ring. On
a ring that carries 1-, 3- and 4-chunk packets, the free chunks could then be
split into pieces of fewer than four on several nodes, so that no head fitted
anywhere although the ring had four free chunks (DR-24 of the Penwortham-RTR
Design Review). With whole slots, a ring that holds one free slot always has a
head that can move into it.

3.4 Intermediate node
---------------------

When a packet arrives with its intermediate-valid bit set and the intermediate
coordinates equal this node, the input unit clears bit 36. The intermediate
fields are carried unchanged. From here on the packet is in phase 2 and is
routed to its destination, so a packet on VC 1 moves to VC 2 or VC 0 at this
node. The swap is also made on injection.

3.5 Deadlock freedom
--------------------

The escape layer is deadlock free on its own. Within a phase, dimension order
makes the rings of X, Y and Z acyclic with respect to each other, and the
bubble rule keeps each ring moving. Phase 1 can only lead into phase 2, never
back. The adaptive VC can always fall back on the escape layer (Nordbotten,
Chapter 4, Section 4.1). Ejection is the sink of every route, and the
messaging unit must always drain it.

This argument assumes virtual cut-through, in which a packet that has started
on an output finishes in bounded time. A torus sender holds credit for the
whole packet before its head leaves, and a torus head whose sender lacks it is
discarded whole (Section 5.5), so every torus packet that is accepted is paid
for in full. Injection relaxes the rule (Section 5.3), and a partly injected
packet holds its output while the messaging unit waits for a credit. The
packet's own chunks provide that credit. The output frees each chunk right
after its last read (Section 4.5), the credit goes back to the messaging unit,
and the messaging unit spends it on the next chunk of the same packet, because
packets are not interleaved on a link. The output is therefore held only for
bounded time. This resolves DR-10 of the Penwortham-RTR Design Review.

A messaging unit that sends a body chunk without credit breaks the per-chunk
rule. That chunk and the rest of its packet are counted and discarded, but the
head may already be on its output, which then waits for the missing chunk.
A later link of the same input can then reach that output, so chunks can be
read and freed twice and other inputs' packets corrupted. The buffer's state
is undefined from such a violation until the next core reset (DR-39). This
case lies outside the interface and is a known limitation of the design.

4 Central buffer
================

4.1 Banks and lanes
-------------------

Chunk c occupies address c in all eight banks, and flit k of every chunk lies
in bank k. Bank k is therefore the lane of flit k, and a chunk's layout does
not depend on the input that wrote it or on the time of the write.

Writes and reads take fixed turns. In cycle t input i writes only bank
(t + i) mod 8, and output j presents its address only to bank (t + j) mod 8,
where t counts the cycles in which the address is at the bank. No two inputs
meet on a bank's write port and no two outputs on its read port, so the
buffer needs no arbitration for its banks.

Each input has a staging line of seven flits in the central block, behind the
input's 64-bit bus and beside the write crossbar. The bus carries the input's
flits in arrival order, and the staging line delays each flit until the cycle
in which its lane is the input's write turn. The delay is 0 to 7 cycles, is
the same for all flits of a chunk, and is set by the cycle in which flit 0
arrives. A chunk that follows its predecessor without a gap has the same
delay, so an input that streams chunks back to back waits for its turn once,
at the first chunk. After a gap of g cycles the delay shrinks by g modulo 8,
so a later chunk never leaves the line before an earlier one. Every staged
flit carries its flit index and chunk, and the write crossbar takes from each
input the one staged flit whose index equals the lane of the input's turn.

An output streams a chunk by reading its eight lanes in eight consecutive
cycles, starting with bank 0 in the output's own turn, which comes every
eight cycles. Chunks of any inputs can therefore follow each other on an
output without a gap. The only condition is that flit 0 of the chunk was
written before its read. The lag from the write of flit 0 to the choice of
its read is fixed for each input and output pair::

    lag(i, j) = ((i - j - 2) mod 8) + 1,   1 to 8 cycles

4.2 Bypass
----------

A packet that waits for a staging turn and then for a read turn can reach the
output pins 21 cycles after its head reached the input pins, against the head
latency of at most eight cycles. A packet whose output is idle therefore takes
the bypass, which passes the banks. The switch allocator decides the bypass in
the cycle of the grant. A granted packet takes the bypass when all of the
following hold:

* its head flit is on its input's bus or in the first register of its staging
  line, that is, the packet is granted in the first or second cycle in which
  it can be,
* the output's departure queues are empty and no bypass was granted to the
  output in the cycle before,
* the output is idle, or it streams a bypassed packet of the same input, or
  it streams a bypassed packet whose last chunk has at most three flits left
  (two when the head is already in the first staging register).

In the second case the packet on the output precedes the new one on the same
bus, and in the third it passes its last flit before the new head arrives, so
the output never holds two bypassed packets at once. A stream of packets from
one input to one otherwise idle output therefore stays on the bypass,
injection streams included (DR-28 of the Penwortham-RTR Design Review). So
does a stream of packets from changing inputs that follow each other on an
output without overlap.

The second cycle of eligibility serves a head that loses its output in the
cycle in which it arrives. Two heads for this node that arrive in the same
cycle can both choose the same ejection port, and two heads with the same
productive outputs can both choose the lowest one. The loser asks again one
cycle later, when the winner's bypass shows, takes the other free output and
still takes the bypass.

The output takes a bypassed packet's flits from the third register of the
input's staging line, three cycles after the bus, in arrival order. A grant in
the first cycle waits one cycle in the output, so every bypassed packet starts
three cycles after its head was on the bus. A staged packet of the same input
never delays the flits, because the staging line sits behind the bus (DR-29).
Each output's read multiplexer has the eight banks and the eight inputs'
bypass taps as its sources.

A bypassed packet is not written to the banks and holds no chunk. A head
takes its spare from the input's spares three cycles after it starts, and
only when the packet was not bypassed, so a bypassed head leaves its spare in
place. Up to three flits of the head may already be in the staging line when
the bypass is known. They are written into that spare, which its input keeps
and overwrites on its next use, through the same staging line and therefore
later. A bypassed head sets no started bit: the grant masks the start of a
head whose flit 0 is written in that cycle, and clears the bit of one written
a cycle earlier. No output can therefore read the spare. The rest of the
packet is not stored, takes no spare and writes no link.

The output returns a bypassed packet's credits to its sender as the chunks
pass, one for each chunk with the chunk's last flit, and the last chunk of a
bypassed escape packet also returns the rest of its four-credit charge
(DR-30). The sender's credits are therefore counted by chunks passed or freed.

After a bypassed packet an output whose departure queue has filled reads the
queue from the banks in its own turn, which can idle it for up to nine
cycles once. Under a load of one flit per cycle on every output that queue
does not empty again, so the loss is bounded and the steady rate stays at one
flit per cycle on every output. A stream that is banked once stays banked
while its output stays busy, because each of its heads arrives while the
output still streams the previous packet. This happens when the stream's
first packet meets contention or waits for downstream credit (Section 5.3).

4.3 Allocation loop
-------------------

Flit 0 of a chunk is written into a chunk that the input already holds as a
spare, so a chunk never waits for allocation. In one cycle
``rtr_buffer_ctrl`` grants one input (round robin), pops the free chunk chosen
in the cycle before and appends it to that input's spares. The grant, the pop
and the spare write form one loop that cannot be pipelined. The free list is a
128-bit map whose lowest free chunk is found by groups of eight and registered
one cycle ahead, so the loop holds an arbiter, one decode and the spare write.
The link to a chunk is written only when the chunk starts (Section 4.4), which
keeps the link table out of this loop.

The allocator keeps up to two spares on each input, and marked frees can add
two more (Section 4.5). The refill deadline follows from the worst
case, in which all eight inputs start a chunk in the same cycle t. A chunk
starts when its flit 0 enters the input register. A body chunk takes its spare
then, in arrival order, and a head three cycles later (Section 4.2), so the
requests are registered in cycles t + 1 to t + 4 and granted one per cycle,
the last in cycle t + 11 at the latest. The spare is chosen at the start in
every case, and the staged flits carry its number, so a later write after
staging never takes a spare of its own. The next chunk of each
input can start in cycle t + 8 and takes the second spare, so a refill is
needed only by cycle t + 16. In steady state the eight inputs together need at
most one chunk per cycle, so the backlog of requests never exceeds eight and
each refill meets the sixteen-cycle deadline.

An input never holds more chunks, spares included, than the sum of its
reservations (20 on a torus input and 4 on an injection port). The
reservations add up to the whole buffer, so a spare never takes a chunk that
another input's credits have promised. The spares of every input are allocated
before the reset credits leave.

4.4 Queues and links
--------------------

A packet's head entry waits in its input's arrival queue, one per input and
VC, until ``rtr_switch_alloc`` grants it an output and a VC. A banked entry
then joins that output's departure queue for the granted VC, and a bypassed
one goes to the output unit directly. Each queue is a small FIFO of packet
entries, which hold the head chunk and the length, and in a departure queue
also the input and its VC. The head entry of each queue sits in a register of
its own, and an arrival queue also registers whether its head arrived in the
cycle before, which is the first condition of the bypass.

The queue depths, in packets, are listed below.

====================== ============ ====================
Queue                  Torus port   Messaging-unit port
====================== ============ ====================
Arrival, VC 0          4            4 (injection)
Arrival, VC 1 and 2    8 each       none
Departure, VC 0        4            8 (ejection)
Departure, VC 1 and 2  8 each       none
====================== ============ ====================

An arrival queue cannot overflow, because every packet in it holds at least
one chunk of its input's reservation on that VC. A departure slot is claimed at
the grant of a banked packet, and the allocator grants only into a queue with
room.

For each chunk the flop arrays hold a started bit, set with the bank write of
flit 0, a linked bit and the link, which names the next chunk of the packet.
A link is written with the bank write of the next chunk's flit 0 after
staging, not at allocation. The inputs share one link write port. Input i
writes flit 0 only in the cycles of its turn on bank 0, so no two inputs write
a link in one cycle and the port is never contended. Each link write is
broadcast to the outputs, and the output streaming the previous chunk takes
its next chunk from the broadcast. An output that reached the previous chunk
only after the broadcast reads the table instead. The table has one read port,
which the outputs take in turn by bank phase (output p in the cycles where the
phase equals p).

An output starts a head only once its started bit is set, so a wire stage added
on the write path delays the read rather than returning the old word. For a
body chunk the link is the proof, because it is written in the cycle of the
bank write of that chunk's flit 0. A writer never stalls inside a chunk, and
all flits of a chunk have the same staging delay, so a reader that starts
behind it never overtakes it.

4.5 Freeing chunks
------------------

An output frees each banked chunk right after its last read, and every freed
chunk returns one credit to the input and VC that filled it. Up to eight
chunks are freed in a cycle. A chunk whose link is known, or that ends its
packet, becomes its owner's spare if the owner holds fewer than two, and
otherwise sets its bit in the free map. At most one chunk per input and cycle
becomes a spare this way. A bypassed chunk returns its credit in the same way
but frees nothing (Section 4.2).

A chunk can reach its last read before its successor has arrived, because a
sender may pause between the chunks of a packet for any number of cycles
(Penwortham-RTR Interface Specification, Section 3.1). The output then waits
for its turn on the table read port. If the link is still missing there, the
output frees the chunk and marks the free. A marked chunk always goes back to
its owner, behind all the spares that the owner already holds. The owner
therefore starts the missing successor before it can reuse the marked chunk,
so the late link can never land on a chunk that another input has taken. The
output keeps listening to the broadcast for the link. When the owner held no
other spare, the successor is written into the marked chunk itself and its
link names the chunk as its own successor. Only the broadcast carries such a
link, because the table entry already belongs to the new chunk. A marked
chunk stays counted among the chunks that its input holds, so it comes out of
that input's own reservations and the rule of Section 4.3 still holds.

The allocator and plain frees fill an input's spares only up to two, so only
marked frees take an input above two. Each input keeps a list of four spares
with a three-bit count, which is the most that an input can hold. The bound
follows from the order of one input's events, counted in the cycles in which
they reach the buffer controller:

* chunk k takes its spare at its start, or three cycles later if it is a
  head, and its flit 0 is written, with the link to it unless it is a head,
  at most nine cycles after the take,
* the marked free of chunk k comes no later than the write of flit 0 of chunk
  k + 1, and at least ten cycles after that of chunk k, because the output
  reads all eight flits first,
* a chunk that follows its predecessor without a gap has the same staging
  delay (Section 4.1), so its flit 0 is written exactly eight cycles after the
  predecessor's, and the predecessor is not freed marked.

The marked frees of one input therefore come one at a time and in chunk
order. Consider a stretch of cycles in which an input holds more than two
spares. Only marked frees add to them, and every take removes one. The
marked free of each chunk k in the stretch is matched by the take of chunk
k + 1 in the stretch, except for at most two. One is the last marked free,
whose successor may start after the stretch. The other is a marked free
whose successor took its spare before the stretch began. Two of that kind,
of chunks j and k with j before k, would need chunk k + 1 to take its spare
before flit 0 of chunk j + 1 was written, and so before flit 0 of chunk k
was. Chunk k + 1 would then follow chunk k without a gap, and chunk k could
not have been freed marked. An input therefore holds at most 2 + 1 + 1 = 4
spares. It holds four when chunk k + 1 takes its spare shortly before the
marked free of chunk k, the allocator refills the input to two in between,
and chunk k + 1 is read to its end before chunk k + 2 arrives.

The first cut freed a chunk only when the output started the next chunk of the
packet. With per-chunk injection this deadlocked in the testbench, because the
messaging unit could run out of credit for a chunk that only the held chunk
would have paid for. The allocation model had shown the opposite hazard, an
output that frees a chunk at its last flit and then follows a link that is not
yet written, which loses the rest of the packet. The marked free covers both.

5 Flow control
==============

5.1 Reservations
----------------

Credits count chunks. Each input has a reservation of buffer chunks for each
of its VCs, and the router's credits to each sender equal that reservation. The
defaults and the minimums are the same: 4 chunks on VC 0, 8 on VC 1 and 8 on
VC 2 of each torus input, and 4 on each injection port. The minimums follow
from the routing rules. VC 0 must hold one largest packet for whole-packet
credit, and each escape VC must hold a largest packet plus the bubble of four
chunks.

The defaults use the whole buffer::

    6 x (4 + 8 + 8) + 2 x 4 = 120 + 8 = 128 chunks

The requirements allow 64 to 128 chunks after trial synthesis. The minimums
alone add up to 128, so the buffer stays at 128 chunks whatever synthesis
gives. A smaller buffer would have to drop the bubble or a VC.

On the escape VCs the credits are spent and returned in fours (Section 3.3),
so the eight chunks of each escape reservation serve as two packet slots.

The reservation registers are loaded and checked at every core reset release
(Section 7.3), but the core uses the defaults as constants. A configuration
that passes the check holds exactly the defaults, because the minimums already
add up to 128.

5.2 Full rate on a torus link
-----------------------------

A 4-chunk packet occupies a link for 32 cycles. The downstream router frees
chunk k of a banked packet after its last read, and the credit is at its pins
ten cycles after the choice of the chunk's first read. Counted from the head at
its input pins, flit 0 of chunk k is written after 3 + 8k + s cycles, where s
is the staging wait of 0 to 7, and its first read is chosen a lag of 1 to 8
cycles later (Section 4.1). The credit of chunk k is therefore back within
8k + 28 cycles, and the last credit of a 4-chunk packet within 52. A bypassed
packet returns the credit of chunk k after 8k + 15 cycles, the last at 39.

On the sending side, a credit at the output's pins counts two cycles later, the
grant is made in that cycle, the departure entry is seen two cycles after it,
and the head is read in the output's next turn and is at the pins three cycles
after that, 7 to 14 cycles after the credit. One VC of four chunks alone would
therefore give one packet in at least 45 cycles.

A sender that alternates VC 0 and an escape VC gives each VC one packet in 64
cycles. Its output starts every chunk in its own turn, so the head two packets
on is read 64 cycles after the current head's read, in cycle 61 counted from
the current head at the pins, and it needs its credits at the pins by cycle
57. The last
credit is back by cycle 52, so each VC is free again when its turn comes and
the link stays full, with five cycles to spare. An escape VC of eight chunks
then also meets the bubble rule of a packet that enters a new ring.

5.3 Injection
-------------

On injection the messaging unit sends each chunk once it holds one credit
(the per-chunk rule). Injection lies on no ring, and the output that streams
the packet frees its chunks. A whole-packet rule with a pool of four chunks
would hold the messaging unit to one 4-chunk packet in at least 38 cycles,
which is 0.84 flits per cycle and at most 7.68 for the router. A fifth chunk
does not fit, because the torus minimums already take 120 of the 128.

Under the per-chunk rule a pool of four chunks covers 32 cycles of chunks, and
the credit of a chunk must pay for the chunk four places later. Counted from
the chunk's flit 0 at the injection pins, the credit is back at the pins after
15 cycles when the packet is bypassed, and after 13 + L cycles when it is
banked, where L is the staging wait plus the read lag, 1 to 15 cycles, when
the link to the next chunk is known at the chunk's last read. A link that is
not known there adds up to eight cycles (Section 4.5). The messaging unit's
own reaction, from a credit at its pins to the flit 0 that the credit pays
for, must therefore be at most 17 cycles for a bypassed packet and 19 - L for
a banked one, which is 4 cycles in the worst alignment. The DR-28 rule keeps
a stream from one injection port to an idle output on the bypass, but only
while the stream stays there: a head that waits for downstream credit, or a
first packet that meets contention, banks the stream for as long as its
output stays busy (Section 4.2). These loops hold while each chunk is the
next one that its output reads. A messaging unit that reacts within 4 cycles
then keeps full rate, and one that reacts within 17 keeps it on the bypass. A
slower one loses rate but never correctness (DR-31). The header VC field is
ignored on injection.

A chunk that waits on its output behind other inputs' packets returns its
credit later by the time that it waits, and a pool of four chunks cannot cover
that wait (DR-41). With the inputs out of step, every output is offered one
flit per cycle on average but up to 23 + s flits at a time (Section 11.1), so
injected chunks queue behind other inputs' packets. In the ``shuffle_offset``
run ``mu0`` missed its first chunk slot at cycle 510, while the trail of
every output was still within its bound. Over the run's window the credit
loops of the injected chunks reach 57 cycles on ``mu0`` and 74 on ``mu1``. A
messaging unit that reacts in one cycle and starts chunks only in its own
8-cycle slot, as in that run, needs a pool that covers 74 + 1 + 7 = 82
cycles for those, which is eleven chunks. The buffer has no room for them. It stays at
128 chunks, the largest buffer that the requirements allow and the largest
word count of the kit's two-port register files. The link rules fix the
reservation floor of the six torus inputs at 120 chunks (four on the
adaptive VC, one largest packet under whole-packet credit, and eight on each
escape VC, two packets under the bubble rule with the escape charge of four),
which leaves four chunks for each injection pool (Section 5.1). Full rate on
the injection ports with the inputs out of step is therefore a miss of this
design, and the interface states the rate that the pool sustains against the
wait (Penwortham-RTR Interface Specification, Section 3.4).

The torus inputs are held by the same wait. A torus sender holds credit for
whole packets on each VC, and the reservations of one VC cover its credit
loop only while its chunks do not queue. Under destinations that change
with every packet and inputs out of step, with each output offered one flit
per cycle, the router carries 6.00 flits per cycle in and 5.99 out at worst
over seeds 1 to 100 at the ``out_of_step`` run's own offsets (3, 23, 31, 5,
25, 2, 28 and 29 cycles for ``xp`` to ``mu1``), and every input is held
(Section 11.1). Other offsets go lower, to 5.89 in and 5.90 out over seeds 1
to 100 with offsets of 11, 1, 21, 29, 28, 15, 31 and 23 cycles and the
messaging units in chunk cycles 5 and 6 (the testbench with its offsets
changed), and no worst case over offsets is known. The outputs
then idle for about a quarter of their cycles, a few of them with a packet
waiting, because the inputs wait for credit whose chunks queue at other
outputs. The rate is two-valued. With torus senders that alternate VC 0 and
VC 2, about half the seeds settle between 6.00 and 6.64 flits per cycle and
the rest carry 7.99 to 8.00. With senders that take VC 0 when they hold
credit for the whole packet and the escape VC otherwise, every seed settles
between 6.43 and 7.18. Full rate with the inputs out of step is therefore a
miss of this design on every input. A derivative with deeper two-port banks,
and reservations to match, would close it.

5.4 Ejection
------------

The router sends a packet on ejection only with credit for the whole packet in
that port's pool. The messaging unit must grant each ejection port at least
eight chunks, which is one largest packet plus its own credit loop. The
router counts at most 31 of them, so a larger pool is used as 31 chunks.

With eight chunks the packet after next, C, needs the credits of the current
packet, A. The last flit of A leaves 31 cycles after its head, and the head of
C must leave 64 cycles after it. The router needs a credit at its pins seven
cycles before the head that it allows, so the credits of A must be back by
cycle 57, which is 26 cycles after the last flit of A. The interface therefore
asks the messaging unit to return each chunk's credit within 24 cycles of that
chunk's last flit, which leaves two cycles of margin. The messaging unit must
always drain ejection, whatever its injection side is doing.

5.5 Senders without credit
--------------------------

The router keeps each sender's credit balance for every input and VC. On a
torus link the head must find the whole packet paid. If it does not, the chunks
that the balance covers are taken and refunded, so the balance stays in step
with the sender's own count, and each chunk that finds no credit is counted.
The packet is discarded whole. On injection every chunk is checked on its own.
The counts are given in the Penwortham-RTR Interface Specification, Section 5.

6 Pipeline and latency
======================

Head latency runs from the cycle in which the head flit is at the input pins to
the cycle in which it is at the output pins. The limit is eight cycles with no
contention, also when the other seven outputs are busy with other inputs'
traffic, and for every packet of a back-to-back stream to an otherwise idle
output whose first packet met no contention and waited for no credit. A
stream whose first packet was delayed keeps that delay, because each of its
packets follows the one before on the same link.

A head whose output is idle takes the bypass. Its pipeline is shown below.

===== ===================================================================
Cycle Stage
===== ===================================================================
0     flit at the input pins, taken into the input register
1     header decode, route computation, intermediate swap, checks, spare
      chosen, arrival queue entry
2     flit on the input's bus, switch allocation, bypass decision
3     grant registered and held in the output, or a head that lost its
      output in cycle 2 granted on another one
4     output starts the bypassed packet, input keeps its spare
5     flit in the third staging register, through the read crossbar,
      header VC rewrite
6     output register drives the pins
===== ===================================================================

A banked head follows the same first three cycles. In the cycle in which its
input's write turn reaches bank 0, 3 to 10 cycles after the head reached the
input pins, flit 0 is written and the started bit set. The output chooses the
read in its first turn after that, 1 to 8 cycles later (Section 4.1). The
registered address is at the bank in the next cycle, the data cross the read
crossbar and the header VC is rewritten in the cycle after, and the output
register drives the pins in the third cycle after the choice. A banked head
therefore reaches the pins 7 to 21 cycles after it reached the input pins. It
is banked only when its output is busy or its queue holds packets, or when the
head waited in its arrival queue, so the wait adds to a delay that contention
has already caused.

The bank read address is registered before it reaches the bank block, which
separates the read choice from the wires to the bank block. The same pipeline
sets the credit loops of Section 5. A banked chunk whose first read is chosen
in cycle c is freed in cycle c + 8, and its credit is at the input's pins in
cycle c + 10. A bypassed chunk returns its credit 15 cycles after its flit 0
was at the input pins.

The sustained throughput is eight flits in and eight out every cycle under a
permutation that loads all eight outputs, with 4-chunk packets on all inputs
and prompt credit return downstream, and also when every input's destination
changes with every packet while each output is offered one flit per cycle.
Under a permutation every stream stays on the bypass. Under changing
destinations the packets stay on the bypass while they reach each output one
after another, as in the ``shuffle`` run with the inputs in step. When packets
for one output overlap, the later ones are banked, and the output then
streams its departure queue from the banks in its own turn without a gap.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are listed below.

======== ======== ========= ==================================================
Clock    Port     Period    Domain
======== ======== ========= ==================================================
``clk``  ``clk``  1.25 ns   datapath, buffer, allocation, shadow configuration,
                            counters
``pclk`` ``pclk`` 10 ns     APB registers, asynchronous to ``clk``
======== ======== ========= ==================================================

Uncertainty is 38 ps for setup and 10 ps for hold in both modes, with 5% OCV.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. Inputs are
driven by ``BUFx4_ASAP7_75t_L`` and outputs are loaded with 10 fF. The
banks have only a typical Liberty view. They get a 10% derate, and figures
that rest on them are estimates.

7.2 Modes
---------

The modes are listed below.

========= ============================ ===============================================
Mode      Clocks                       Case analysis
========= ============================ ===============================================
``func``  ``clk`` 1.25 ns, ``pclk``    ``scan_en`` = 0, ``test_mode`` = 0
          10 ns
``shift`` ``clk`` and ``pclk`` 10 ns   ``scan_en`` = 1, ``test_mode`` = 1
========= ============================ ===============================================

In ``shift`` all ports have 4 ns outside the 10 ns period, a choice made for
tester timing. Sign-off holds ``scan_en`` and ``test_mode`` by case analysis
in both modes. The layout flow times one constraint set with both pins left
free, because a clock gate whose test enable is held at 1 passes no edge in
the flow's timer, and the gated registers would otherwise get no hold repair
on their shift paths. Sign-off times those registers itself.

7.3 Resets
----------

Each domain has its own active-low reset. Each is synchronized by a
``rtr_reset_sync`` (asynchronous assertion, release after two stages) and then
drives synchronous resets, because no ASAP7 scan flop has an asynchronous
reset. ``test_mode`` bypasses both synchronizers.

``rst_n`` is a link reset. It is applied at once to both ends of every link,
that is to the six neighbours' link logic and to the messaging unit's, and the
releases may be up to 16 cycles apart. The behaviour of each reset applied
alone is given below.

=============== ====================================================================
Reset           Behaviour
=============== ====================================================================
``rst_n`` alone Clears the buffer, queues, credits and error counters, and keeps
                the APB registers. While it is asserted the router ignores all
                ``_in_valid`` and drives no valid and no credit. After release the
                core loads and checks its shadow configuration, allocates the
                spares, holds all credits for at least 32 cycles, and then opens
                the ports and returns each input's reservation as credits, one per
                cycle per link. Each sender therefore starts from zero. The
                output credit counters count from the synchronized release,
                whether the ports are open or not (DR-27). STATUS shows
                CORE_RESET until the ports open or the check fails.
``presetn``     Restores the register defaults and restarts the counter snapshots.
alone           Traffic keeps running on the core's shadow copy. ``apb_pready``
                is held low while the synchronized APB reset is asserted and
                rises one ``pclk`` cycle after its release, so no transfer
                completes into logic that is still in reset. Register writes are
                taken in every access cycle from the release on.
=============== ====================================================================

A configuration changes only at a core reset release, never under live
credits. One that fails its check keeps all ports closed and is reported in
STATUS until the next core reset. The exact outcome of each reset at the ports
and registers, and of an access in the first cycle after it, is given in the
Penwortham-RTR Interface Specification, Section 6.

7.4 Crossings
-------------

Crossings use the wrappers only. The configuration reaches the core through a
four-phase request/acknowledge handshake on ``rtr_sync`` into shadow
registers. The APB side checks the registers when it answers the request and
sends the cause bits of the check with the node coordinates and ring sizes.
The error counters reach APB through the same kind of handshake. The core takes
a snapshot of all sixteen, and the APB side captures the one that is read into
``pclk`` flops. The handshake data is held stable while the request is up. The
STATUS bits pass through ``rtr_sync`` one by one. In release 1.1 the counter
handshake also carries the index and clear bit of an APB write into the core
as held data (Section 10.3).

In both handshakes the answering side loads the data, the configuration or
the snapshot, while its synchronized request is up and its acknowledge is
still low, and the acknowledge then follows the request. A reset of the
answering side never clears the acknowledge while the request is up, so no
reset opens the load again after the acknowledge has risen, and the
requesting side samples the data only after that. The counter acknowledge
has no reset, so each counter request takes exactly one snapshot. A
snapshot taken while the core is in reset holds each counter either before
or after its clear, and a core reset after the snapshot leaves it as it is.
The configuration acknowledge cannot rise while the APB reset is asserted,
so a core released during that reset waits and loads the register defaults
once the reset ends. In release 1.1 a counter clear comes only with the one
snapshot of its request, and the core drops a clear that reaches it in the
first 16 cycles after the synchronized release of ``rst_n``. The APB side
may have seen that reset only after raising the request, and it then ends
the write as one that clears nothing (Section 10.2).

All crossings and both reset inputs are bounded by
``set_max_delay -ignore_clock_latency`` of one core period (1.25 ns), with
``set_false_path -hold``. The synchronizer flops are kept off the scan chains.

8 Timing budgets
================

Port budgets count from the mean clock arrival at the registers. The time
left inside the block is the period less the external delay, and less the
setup uncertainty of 38 ps. The budgets are shown below.

================ ====== ========= ============== ====================
Interface        Edge   External  Inside         Inside after 38 ps
================ ====== ========= ============== ====================
X and Y links    W, N   625 ps    625 ps         587 ps
Z links          S      680 ps    570 ps         532 ps
Messaging unit   E      812 ps    438 ps         400 ps
APB              S      4 ns      6 ns           5.962 ns
APB, in to out   S      4 + 4 ns  2 ns           1.962 ns
================ ====== ========= ============== ====================

The east interface leaves only 438 ps inside the block, and 400 ps after
uncertainty. It is the binding edge. The messaging unit launches from its SRAM
read and captures into its SRAM write with no flop between, so the router
cannot ask for more. As a consequence each link port is registered at the edge
with no logic between pin and flop. An input path holds the pin buffer, a short
wire and the flop's setup, and an output path holds the clock-to-output delay,
a short wire and the output buffer.

The APB slave answers within the access phase. ``apb_prdata``, ``apb_pready``
and ``apb_pslverr`` are decoded from the address, the control inputs and
``pclk`` registers, so a path from an APB input to an APB output has 2 ns inside
the block. A counter value is captured into ``pclk`` flops before it is read,
so no core register reaches an APB output.

The port registers must lie within 62.5 ps (5% of the period) of the mean
arrival of ``clk`` at every corner. The minimum external delays are zero, so an
input register clocked after the mean, or an output register clocked before
it, needs hold repair at the port (see DR-15 of the Penwortham-RTR Design
Review).

The bank is read at the end of the cycle in which its address arrives, and
its data cross the read crossbar into the output register in the next cycle.
The bank's clock-to-data delay is 218 ps in the typical model, and 240 ps with
the derate, which leaves about 970 ps for the read crossbar and the VC
rewrite. This figure is an estimate, because it rests on the typical-only bank
model. The bypass taps enter the same read multiplexer from flops in the
central block. The tightest paths of the RTL are in switch allocation (credit,
offer, output choice, bypass decision and reservation) and in the read choice.
Their slack is tracked in the run records.

9 Physical plan
===============

9.1 Outline
-----------

Utilization is the area of the cells and macros of the frozen, scan-inserted
netlist over the core area. The outline handed to integration is the die,
which is a rectangle 1.5 wide to 1 high around the core, with a margin m of
4.32 um on every side. For a utilization U and an aspect r of 1.5 the die
follows from these relations::

    A_core = (A_cells + A_macros) / U
    H_die  = (m (r + 1) + sqrt(m^2 (r - 1)^2 + r A_core)) / r
    W_die  = r H_die

The core height is then rounded so that the core holds an even number of
rows, and the core width to whole sites, which moves U by less than a fifth
of a point. ``narrow`` keeps the height and the north, south and west edges,
and its east edge is moved in until the core holds the netlist that it lays
out at 48%. Its aspect is a consequence of the strip and not a target. The
floorplan script applies these relations and prints the outline. The banks
take 8 x 8.36 um x 33.6 um = 2,247 um2.

The base outline is sized for the scan-inserted netlist of release 1.0's
frozen RTL (commit f50cebb; cells 11,289.7 um2, banks 2,247.2 um2) and stays
so in later releases, so that a release with mended RTL replaces it in the
chip's floorplan without moving a pin. The north and south pins span the die
width that the same area takes at 48% (Section 9.3). The outlines of the
scan-inserted netlist of release 1.0.1 (commit 8b9e5a1; cells 11,387.7 um2,
banks 2,247.2 um2) are given below.

=============  ========================  ========================  ==============
Revision       Core (um)                 Die (um)                  Utilization
=============  ========================  ========================  ==============
``base``       217.35 x 142.02           225.99 x 150.66 (1.5:1)   44.17%
``narrow``     200.02 x 142.02           208.66 x 150.66           48.00%
=============  ========================  ========================  ==============

The cell counts of synthesis so far are listed below.

====================================== ==================== ============ ============
Netlist                                Cells                Registers    Of 50,000
====================================== ==================== ============ ============
First synthesis of the complete RTL    91,760               11,742       184%
After the area rework                  about 50,700         about 12,800 about 101%
Frozen netlist                         in the run records
====================================== ==================== ============ ============

The first synthesis also missed the clock by about 1.6 ns by synthesis's own
layout estimate. The rework used one-hot AND-OR selects in the crossbars,
lookups and queue reads, FIFO queues in place of the chunk table's queue links,
and one shared link write port (Section 10). The final cell count, area and
outline come from the synthesis and floorplan runs of the frozen netlist and
are kept in the run records rather than here.

The pin budget of Section 9.3 is worked on the outline of the plan's estimate
of 7,500 um2 of cells, which gives a ``base`` core of 182.3 um by 121.5 um and
a ``narrow`` core 167.1 um wide. A larger netlist only lengthens the edges.
Sign-off's own utilization figure also counts taps and the buffers added by
repair, so it will read higher than U (see DR-13).

9.2 Floorplan
-------------

The eight banks form a central block of two rows and four columns. Each bank
has its pins on one edge, on M4. Columns 0 and 1 face each other across the
west crossbar channel, and columns 2 and 3 across the east one, so column 0
and column 2 stand in MY and columns 1 and 3 in R0. Each channel holds its
four banks' write multiplexers, the staging lines, the first stage of the
read crossbar and the hold buffers of the bank inputs. ``rtr_buffer_ctrl``,
``rtr_switch_alloc`` and ``rtr_read_sched`` sit in the spine between the two
pairs, against the banks' backs. The input and output units of each port sit
at their edge beside their pins. M5 to M7 cross the banks, whose obstructions
stop at M4.

Over a bank only M6 runs east to west, and the traffic between the two
halves of the block (bank read data, write data and crossbar logic, about 630
nets over each inner column) crowded it to 124% of the global route's
capacity. Global routing therefore holds back a quarter of M6 over each
bank, and the two bank rows stand apart by a corridor that offers the same
tracks on M4 (12.96 um). The channels and the spine are at least 21.6 um and
17.28 um wide and grow with the register area of the units that they hold,
counted with the netlist's logic per register area at the placement density.
For the lane change the channels are 34.13 um wide and the block is
118.98 um x 80.16 um.

The sketch below shows the plan, north at the top.

::

                         north: yp, ym
         +-----------------------------------------------------+
         |                                                     |
         |            yp, ym input and output units            |
         |                                                     |
         |  +----+  west  +----+  spine  +----+  east  +----+  |
    xp   |  | MY |  chan  | R0 |         | MY |  chan  | R0 |  |   mu0
    xm   |  +----+        +----+         +----+        +----+  |   mu1
         |  | MY |        | R0 |         | MY |        | R0 |  |
         |  +----+        +----+         +----+        +----+  |
         |                                                     |
         |      zp, zm units            APB registers          |
         |                                                     |
         +-----------------------------------------------------+
                 south: zp, zm, APB, clocks, test

9.3 Pins
--------

Each port's pins are grouped, with inputs beside outputs. West and east pins
use the horizontal layers M4 and M6, and north and south pins the vertical
layers M5 and M7. The pitches are 48 nm on M4 and M5 and 64 nm on M6 and M7.
``narrow`` keeps north, south and west pins in place and layer, and moves the
east pins with the edge in the same order and layer. North and south pins
span, in both revisions, the die width that release 1.0's netlist takes at
48% (207.20 um) less the 6 um corner keep-out at each end, and therefore lie
west of the ``narrow`` east edge (x = 208.66 um) less that keep-out (see
DR-14).

The pins per edge and the edge lengths of ``base`` are compared below.

====== ============================ ===== =========== ====================== ==================
Edge   Ports                        Pins  Length      Tracks (two layers)    Used at 1 in 4
====== ============================ ===== =========== ====================== ==================
West   ``xp``, ``xm``               272   121.5 um    2,531 + 1,898          34.8 um
North  ``yp``, ``ym``               272   167.1 um    3,481 + 2,610          34.8 um
South  ``zp``, ``zm``, APB, others  377   167.1 um    3,481 + 2,610          48.4 um
East   ``mu0``, ``mu1``             264   121.5 um    2,531 + 1,898          33.8 um
====== ============================ ===== =========== ====================== ==================

The last column is the edge length that the pins take when they are split
evenly over the two layers and placed on every fourth track. The layer with the
wider pitch sets it. For the west edge this is 136 pins x 4 x 64 nm = 34.8 um
of 121.5 um. The north and south edges are counted only up to the east edge
of ``narrow``. Every
edge fits with a wide margin, so the pin groups can be placed opposite the
units they serve. The block has 1,185 signal pins in all.

9.4 Power grid
--------------

The grid has follow-pin rails on M1 and M2, straps on M5 and M6, and a mesh on
M8 and M9 that carries the supply. The block's supply pins are its M9 straps.
Signals stay on M1 to M7. The banks' supply pins are horizontal M4 stripes
across the whole bank, so each bank must be crossed by at least two M5 straps
of each net (see DR-17). The M5 straps stand every 5.4 um, so that every row
of a channel, whose rails end at the bank halos on both sides, is fed by at
least three straps. With every 10.8 um one strap of the ``narrow`` west
channel fell inside a bank halo, and the bank clock buffers at the rail ends
dropped 2.89% of VDD. Each bank carries its own M6 straps and an M7 pair down
to the M8 mesh.

Static IR drop is at most 3% of the supply on each rail, with 5 mW taken for
each bank (40 mW for all eight) and the cells' power from the workload run.
In a hierarchy this limit is shared between the levels, because their drops
add. Here there is one level, so the block has the whole 3%.

9.5 Clock tree
--------------

There is one ``clk`` tree. The banks' clock pins hang on the register tree
rather than on a separate macro tree, so the banks are clocked with the flops
around them. The port registers lie within 62.5 ps of the mean arrival at every
corner. Clock slew at the typical corner is at most 60 ps. ``pclk`` has a small
tree of its own for the APB registers, whose port registers lie within 500 ps
(5% of 10 ns) of its mean arrival. Flops and clock buffers are LVT. SLVT cells
are at most 35% of all cells, and LVT and RVT cells are used otherwise.

The bank inputs need about 50 ps of hold at all corners in the typical model.
Room is kept in the channels for hold buffers on the 640 bank inputs. This is
an estimate, because it rests on the typical-only bank model.

9.6 Scan
--------

All flops except the synchronizers are scan flops (ASAP7 ``SDFH``). There are
nine chains, eight in ``clk`` of about equal length and one in ``pclk``, so no
chain crosses a clock domain. Scan flops are swapped in and the chains
stitched once, on the synthesis netlist, before either floorplan, so both
revisions have the same chains. Chain k holds the registers of port k (input
unit, queues and output unit) in name order and is filled up to the common
length from the central registers in name order, which keeps most of a chain
near its port without a placement. No chain ends on a synchronizer's first
stage. The layout may size and buffer the chains but never restitches them,
and the scan check holds every layout netlist to the chain order of the
scan-inserted netlist. For the lane change the ``clk`` chains hold 2,017 or
2,018 flops and the ``pclk`` chain 282. Every
clock gate is an ``rtr_clock_gate`` whose test enable is ``scan_en``.
``scan_in`` and ``scan_out`` are gated by ``test_mode``, so both are constant
in ``func``. The RTL ignores ``scan_in`` and drives ``scan_out`` to 0, because
scan is inserted after synthesis. Shift runs at 100 MHz. Release 1.1 inserts
its new flops into these chains by a listed name (Section 10.6).

10 Changes and releases
=======================

10.1 Changes from the plan
--------------------------

The RTL departs from the architecture plan (Penwortham-RTR Architecture,
Sections 4, 5 and 9) in the points below. Each row names the section
of this specification that describes the design as built.

========================== ================================= ======================================== =======
Plan                       As built                          Reason                                   Section
========================== ================================= ======================================== =======
Arrival and departure      Small FIFOs of packet entries per Much cheaper in cells                    4.4
queues as next-packet      input or output and VC
links in the chunk table
Link written at            Link written with the next        Fewer cells and a shorter allocation     4.4
allocation, inside the     chunk's flit 0, one shared write  loop. Since the lane change the write
one-cycle loop             port, broadcast to the outputs,   port is never contended.
                           one shared table read port
Chunk kept until the next  Chunk freed after its last read,  The testbench found a credit deadlock    4.5
chunk starts (allocation   a chunk freed before its link     with per-chunk injection
model)                     returned as a marked spare
Spares limited by the      Chunks held per input limited to  One counter per input, and the           4.3
reserved chunks that the   the sum of its reservations       reservations fill the buffer exactly
sender may still use
Reservations from APB set  Loaded and checked, the defaults  The minimums add up to 128, so only the  5.1
the credits                used as constants                 defaults pass the check
Any qualifying output      An output that is free for the    Two ejecting streams collided and the    3.2
                           input is preferred                ``workload`` run lost throughput
Head latency of 6 cycles,  Read address registered before    Timing of the read choice. The bypass    6
read one cycle behind the  the bank, 6 cycles on the bypass  meets the latency since the lane change
write                      and 7 to 21 banked
Lane change: a bypassed    Up to three flits of a bypassed   The bypass is decided in the cycle in    4.2
packet is never written    head may be written into a spare  which the head is on the bus or one
and holds no chunk         that its input keeps, and a       cycle later, too late to stop the writes
                           head's spare is taken three       already staged. The spare is never read,
                           cycles after it starts            since a bypassed head sets no started
                                                             bit
Lane change: bypass taken  Taken from the third register of  A registered select for the output's     4.2
from the input's bus,      each staging line, and a head may read multiplexer and no long wire. The
bypass decided in the      still take the bypass one cycle   second cycle lets a head that lost its
cycle of the grant         after it arrived                  output to another head take another free
                                                             output (DR-32)
Lane change: read turn     Output j presents its address to  Any fixed offset serves, and this one    4.1
offset r is free           bank (t + j) mod 8                has the write turn's form
========================== ================================= ======================================== =======

These changes alter the architecture, and DR-20 to DR-23 of the
Penwortham-RTR Design Review record the hazards that the testbench and the
allocation model found in them.

10.2 Release 1.1 (ECO 1)
------------------------

Release 1.0 counts bad headers and flits without credit in 16-bit counters
that saturate at 0xFFFF and are cleared only by a core reset, which drops
every packet in the buffer. In service a link's error rate can therefore not
be followed once its counter has saturated, and a count cannot be restarted
without losing traffic. Release 1.1 lets an APB write clear any one ERR
counter. It is built as a functional ECO on the routed database of release
1.0 of each revision, and it adds spare cells so that later fixes can be made
in metal only.

A write of any data to ERR_HDR_p or ERR_CREDIT_p clears that counter, and the
other fifteen keep counting. The write waits like a counter read and
completes once the clear has taken effect in the core, so a read that follows
never returns the old count. An error counted in the core cycle of the clear
is kept, and a saturated counter counts again from 0. ``apb_pslverr`` is 0 for
a write to an ERR register and stays 1 for a write to STATUS and for unmapped
offsets. While the APB side sees the core in reset, which lasts one to two
``pclk`` cycles past the core's synchronized release, a write to an ERR
register ends at once and clears nothing, so an error counted in that time
stays counted (DR-44). The outcome at the pins in every case, each reset case included, is
given in the Penwortham-RTR Interface Specification, Sections 5 to 8.

10.3 Counter clear crossing
---------------------------

The clear uses the request/acknowledge handshake of the counter read in
``rtr_counter_sync``, and the access decode of ``rtr_apb_regs`` now raises the
counter request for writes as well as reads. At the ``pclk`` edge at which the
request rises, the counter index (``apb_paddr[5:2]``) and a clear bit
(``apb_pwrite``) are captured into ``u_counter_sync.held_index[3:0]`` and
``u_counter_sync.held_clear``. These ``pclk`` flops hold their values from the
rise of the request until the acknowledge has been seen. They have no reset,
so an APB reset while the request is up leaves them in place for the core to
sample.

The core samples them in its snapshot cycle, in which the synchronized
request is high and the acknowledge is not yet set, so they cross as held data
under the synchronized request. The decoded clear is registered once in the
core, in ``u_counter_sync.clear[15:0]`` (bit 2p for ERR_HDR_p, bit 2p + 1 for
ERR_CREDIT_p), because the input units stand on all four edges and the
counter synchronizer on the south edge. At the next ``clk`` edge the input
unit loads its counter with the error of that cycle, 0 or 1, in place of the
count. A clear that reaches the core in the first 16 cycles after the
synchronized release of ``rst_n`` is dropped (Section 7.4). The patch takes
that window from the configuration unit's existing credit hold counter, so
it adds no flop for it. The acknowledge is set at the snapshot edge and crosses two ``pclk``
stages back, so the clear has taken effect well before the write completes.

The path from ``held_index`` and ``held_clear`` to ``clear`` is bounded by the
existing ``set_max_delay -ignore_clock_latency`` of 1.25 ns, datapath only,
with ``set_false_path -hold``, like every crossing of Section 7.4. The path
from ``clear`` to the counters is an ordinary ``clk`` path of one cycle.

The patch adds 21 flops: ``held_index`` and ``held_clear`` in ``pclk``, and
``clear`` in ``clk``. It changes the decode of ``apb_pready`` and
``apb_pslverr``, which have no register, and the next-state logic of the
handshake's request and capture flops and of the sixteen counters.

10.4 ECO build
--------------

The frozen RTL (commit f50cebb) and the flow's scripts stay as they are, so
that make still rebuilds release 1.0 of both revisions. The RTL and testbench
changes of the ECO are one patch in ``eco/``, which make applies to a copy.
The ECO is a scripted stage on the routed database of release 1.0 of each
revision, and it takes these steps in order:

1. Resynthesize the patched copy with the same synthesis script.
2. Copy, by name, the fan-in cones of the changed registers and of
   ``apb_pready`` and ``apb_pslverr``, which are decoded without a register
   (DR-43), from that netlist into the routed database.
3. Sweep the gates left dead.
4. Place the new cells with every cell of the release 1.0 database locked.
5. Add the spare cells (Section 10.5).
6. Connect the new flops to the existing clock trees.
7. Stitch them by a listed name into a chain of their own clock
   (Section 10.6).
8. Repair timing.
9. Route incrementally.
10. Fill.
11. Reconnect the supplies.

Both revisions take the same patch and the same list. ``narrow`` starts from
its own routed database, so its pins stay where release 1.0 put them, and its
three fixed edges still match ``base``.

The figures of the ECO are listed below, from the ECO builds of commit
aab1ec9 (R30 and R31) and the sign-off command's frozen and slack checks on
them (run record *R29 to R33 ECO 1 on both revisions*). Cells added counts
every cell that is not in the release 1.0 database, fill aside.

=================================== ============ ============
Figure                              ``base``     ``narrow``
=================================== ============ ============
Cells added by the ECO              2,838        2,864
of which spares                     875          875
of which copied from the cones      1,828        1,828
of which repair and isolation       135          161
Cells removed by the sweep          858          858
Cells of release 1.0 moved, resized 0            0
Nets rerouted                       4,380        5,600
Setup WNS, ``func`` at SS           +40.5 ps     +43.2 ps
Hold WNS, ``func`` at FF            +12.7 ps     +10.8 ps
=================================== ============ ============

The sign-off configurations bound these figures (Section 10.7). Release 1.0
has +48.7 ps and +53.9 ps of setup slack, of which ECO 1 takes 8 and 11 ps. The held data into
``clear`` crosses under the 1.25 ns bound of Section 7.4, which the slack
check times.

10.5 Spare cells
----------------

The spare cells stand in clusters on a regular grid of 7 columns by 5 rows
over each revision's core. The pitch is the core width over 7 by the core
height over 5, and each cluster is placed at the centre of its grid cell. A
cluster whose centre falls on a bank or its halo is moved to the nearest free
sites by the legalizer. The pitch and the largest distance from a row site to
its cluster's centre (half the diagonal of a grid cell) are derived below.

=============  ========================  ===================  ==============
Revision       Core (um)                 Pitch (um)           Distance
=============  ========================  ===================  ==============
``base``       217.35 x 142.02           31.05 x 28.40        21.0 um
``narrow``     198.56 x 142.02           28.37 x 28.40        20.1 um
=============  ========================  ===================  ==============

Every row site of ``base`` therefore lies within about 21 um of a cluster.
Where the legalizer moves a cluster off a bank, the bound grows by the length
of that move.

Each cluster holds the cells below.

=============  =====  ====  ==================================================
Cell           Count  Vt    Use
=============  =====  ====  ==================================================
``NAND2x1``    5      RVT   logic
``NOR2x1``     5      RVT   logic
``INVx1``      4      RVT   logic
``AO21x1``     3      RVT   logic
``OA21x2``     3      RVT   logic
``BUFx2``      2      RVT   logic
``SDFHx1``     2      LVT   scan flip-flop
``TIELOx1``    1            ties every input of the cluster low
=============  =====  ====  ==================================================

That is 25 cells a cluster and 875 in each revision, 1.0% of the 87,923
(``base``) and 87,716 (``narrow``) routed cells of release 1.0. Every input
is tied low through the cluster's ``TIELOx1``, the flops' clock, data,
scan-in and scan-enable included, and every output is left open. The logic
spares are ``dont_touch``. The spare flops are left free, because a
``dont_touch`` flop stops the clock tree builder. They are on no scan chain.
The scan check leaves out a flop whose scan input is tied through a tie cell,
and lists the 70 spare flops that it left out.

10.6 Scan of the ECO
--------------------

New flops are stitched by name, not by distance. Each joins a chain of its
own clock at a place that the ECO script lists: ``held_index`` and
``held_clear`` in the ``pclk`` chain, which grows from 282 to 287 flops, and
the bits of ``clear`` in ``clk`` chains. The list is the same for both
revisions, so one pattern set fits both. The scan check of each ECO revision
takes release 1.0's chain order with these insertions as its reference
(DR-42). The list, which ``eco/eco1_changes.txt`` holds, is given below.

======  ========  ====================================  ======================================
Chain   Clock     After                                 New flops, in chain order
======  ========  ====================================  ======================================
7       ``clk``   ``u_counter_sync.acknowledge``        ``u_counter_sync.clear[0]`` to
                                                        ``clear[15]``
8       ``pclk``  ``u_counter_sync.captured``           ``u_counter_sync.held_clear``, then
                                                        ``held_index[0]`` to ``held_index[3]``
======  ========  ====================================  ======================================

Chain 7 grows from 2,018 to 2,034 flops and chain 8 from 282 to 287, in both
revisions. The other seven chains are those of release 1.0.

10.7 Sign-off of the ECO
------------------------

Each ECO revision has its own sign-off configuration,
``torus_router-base-eco1`` and ``torus_router-narrow-eco1``, with these
settings:

* the same locked limits as release 1.0,
* the patched testbench, whose ``config`` run adds the counter-clear cases
  (Section 11.1),
* a crossing list that names the new signals, with ``held_index`` and
  ``held_clear`` into ``clear`` as held data,
* equivalence judged against the resynthesized patched netlist,
* a ``[frozen]`` table against the revision's routed database of release 1.0
  that keeps at least placement, pins, pin order and outline, each exception
  with its reason,
* goals on the ECO's own figures: no cell of release 1.0 moved or resized,
  exactly the 858 swept cells removed, at most 3,000 cells added, and at
  most 4,800 nets rerouted in ``base`` and 6,200 in ``narrow``, about 5% and
  10% above the figures of Section 10.4.

The configurations of release 1.0, ``torus_router-base`` and
``torus_router-narrow``, stay unchanged. Their netlists have none of the new
signals, and a crossing name that matches nothing fails, so naming the new
signals there would break release 1.0's sign-off from its own checkout
(DR-45). ``make signoff`` builds release 1.0 and the ECO of both revisions
from a clean checkout and runs the command on each.

11 Verification
===============

11.1 Reference model and testbench
----------------------------------

This specification and a reference model come before the RTL. The reference
model gives, for every packet, the set of outputs and VCs that the rules of
Section 3 allow, the forwarded header, and the expected error counts. The
top-level testbench is self-checking and is written from this specification by
an author other than the RTL's. Link models on all ports follow the link and
reset rules of the Penwortham-RTR Interface Specification, and every run checks
each payload, each forwarded header and the credits returned.

The testbench runs are listed below.

=================== ==========================================================================
Run                 What it drives and checks
=================== ==========================================================================
``workload``        a permutation that loads all eight outputs with 4-chunk packets on every
                    input, both injection ports included, prompt credit return, throughput
                    over a steady window. Then injection at full rate with the messaging
                    unit's reaction at its limit: 17 cycles on the bypass, and 19 - L
                    behind a packet of another input, which banks the stream, at the largest
                    L that each injection port meets in its eight arrival phases. Last, a
                    stream that waits for downstream credit, is banked and must keep full
                    rate with a reaction of 4 cycles.
``latency``         head latency from each input to each output class, idle and with the
                    other outputs loaded by 4-chunk streams from the other inputs, for every
                    packet of back-to-back streams of one to four chunks. A packet for an
                    idle output right behind a banked multi-chunk packet of the same input,
                    in each of the eight arrival phases, so that the staging waits of 6 and
                    7 occur, with a further banked packet before or after it. Two inputs
                    that start streams in one cycle for this node or for the same two torus
                    outputs.
``routing``         random legal traffic with random output stalls, gaps and credit delays,
                    with seeds 1, 2 and 3 on rings of 4 x 4 x 4, 5 x 2 x 1 and 64 x 63 x 7.
                    It covers adaptive choice, the escape order, the S/2 tie, the
                    intermediate swap and bit 36, and ejection on both ports, and fails
                    unless adaptive, escape, both ejection ports and a swap each occur.
                    30% of the packets pause before each later chunk for 1 to 12 cycles,
                    one length per packet. After the drain every input puts its whole
                    reservation into the buffer at once, for ejection, without a reset.
``lockstep``        all inputs starting chunks in the same cycle, repeatedly, with mixed
                    lengths and intermediate nodes, then the whole buffer filled behind
                    closed outputs and drained through every output VC: 1-chunk packets,
                    1-chunk and 2-chunk packets in the upper chunks while 4-chunk packets
                    for another output hold the lower ones, and 2-, 3- and 4-chunk packets,
                    whose links are read from the table, none of which may pause between
                    its chunks. Then the whole buffer is filled with multi-chunk packets
                    for every output and drained, 32 times without a reset, with the
                    destinations turned by one output each time. Last, a ``mu0`` packet
                    banked behind a ``zp`` packet on ``ym_out``, with idle gaps of 16 to
                    31 cycles between its chunks, so that the output frees each chunk
                    before the next one is linked, with chunk 1 in each cycle of one read
                    turn of the output, then a second pair back to back
``escape``          directed cases of the escape choice and the bubble rule: injection,
                    same ring and direction, another ring, a turn back, an adaptive
                    arrival, the swap to phase 2, a phase 1 tie, dimension order, and the
                    choice of ejection port by credit. The escape charge: with credits
                    withheld, two 1-chunk packets on eight credits, an entering packet
                    held at four and seven credits, four credits back for each escape
                    packet of one to four chunks, and for every packet of two streams of
                    1-chunk escape packets into ``xp_out``, one that keeps its ring and one
                    that enters it, each with bypassed and banked packets. An escape packet
                    that arrives with a balance of one, two or three credits, for each
                    length, and its exact count. The VC 0 hold: a 4-chunk packet
                    behind two streams of 1-chunk packets to ``xp_out`` leaves within
                    171 cycles, the bound of its credit loop, the hold passes by turns
                    between two waiting 4-chunk packets on each of the eight outputs,
                    the hold ends when its packet is granted elsewhere around the
                    starvation (five cycles on ``xp_out``, two on the other torus
                    outputs), with and without a packet queued behind it, a packet
                    offered an output in the cycle of the starvation takes no hold, from
                    every input and arrival VC, and two escape packets pass a VC 0
                    packet whose credit is
                    withheld, on every torus output and escape VC. A starved 4-chunk
                    packet takes the hold and the next VC 0 credits ahead of short
                    packets that have an offer, on every torus input and arrival VC, and
                    ahead of a short packet of its own input. The free output:
                    from every input, for a tie in every dimension, the free direction
                    when the other is busy, the lower one when both are busy with other
                    inputs or both idle, and the direction that streams the input's own
                    packet
``errors``          every kind of bad header among good traffic, a packet sent without
                    credit on every input once one VC of each is full (4-chunk packets on
                    six inputs, counted exactly), credit return after a discard, the
                    counters, then flits into closed ports until every input's ERR_CREDIT
                    reads 65,535, held there and cleared by a core reset
``core_reset``      ``rst_n`` in mid-traffic, in a cycle in which a bypassed packet and two
                    banked packets are arriving, with the link models reset with it and
                    released up to 16 cycles apart, a stray flit in the first cycle after
                    release, which must not be counted, the credit hold and order, a
                    counter read and a STATUS read inside a long reset, and the router
                    released 16 cycles after every partner, whose reservations arrive while
                    its ports are closed and must all be spent afterwards. Last, counter
                    reads during which ``rst_n`` falls 24 to 39 ns into the access phase,
                    while the core's acknowledge crosses to the APB side. A read that
                    completes by the second ``pclk`` edge after the first ``clk`` edge of
                    the reset returns the count, and a later one returns 0
``apb_reset``       ``presetn`` alone in mid-traffic, in a cycle in which a bypassed packet
                    and two banked packets are arriving, register writes that a running
                    core ignores, a write whose setup phase is the first ``pclk`` cycle
                    after release, read back, then a core reset that loads the new values,
                    and a core reset under a late ``presetn`` release, after which every
                    partner credit must be spent. Last, writes and a STATUS read held
                    through ``presetn`` falling 0.3 to 8.4 ns before the edge that ends
                    the first access cycle, and a write across a ``presetn`` pulse between
                    two ``pclk`` edges. ``apb_pready`` must be low from the fall, the
                    transfer completes at the fourth or fifth edge after the rise, and
                    the write is read back
``config``          reset values with the core in reset, field masks, read-only and
                    unmapped offsets, a counter read in core reset, writes while running,
                    then thirteen illegal configurations, their STATUS bits and closed
                    ports (one flit counted, no credit), then a legal set
``shuffle``         packets whose destinations change with every packet while each output
                    is offered one flit per cycle, with the inputs in step. Phase 1 sends
                    1-chunk packets from two inputs to two outputs, phase 2 from all eight
                    inputs to all eight outputs. Each phase checks that each input takes one
                    flit per cycle and each loaded output carries one over its window, and
                    that no output trails the flits offered to it by more than the bound
                    below.
``shuffle_offset``  the same traffic with the eight inputs started at different offsets in
                    the 8-cycle period and the packets of each frame of one length of one
                    to four chunks, with the same checks on the inputs and on the bound.
                    Its packets overlap on the outputs and are mostly banked.
``out_of_step``     4-chunk packets from every input, one per 32-cycle slot at offsets of
                    3, 23, 31, 5, 25, 2, 28 and 29 cycles for ``xp`` to ``mu1``, to a fresh
                    permutation of the eight outputs in every slot, on rings of
                    8 x 8 x 8. The messaging units react in one cycle in their own
                    8-cycle chunk slot (6 and 3), the torus senders alternate VC 0 and
                    VC 2 (or with ``+choose_vc`` take VC 0 with whole-packet credit and
                    the escape VC otherwise), and partners return each chunk's credit 1
                    to 8 cycles after its last flit. Over 3,000 cycles after the first
                    1,000 it checks one flit per cycle on every input and on the outputs
                    less what they can still hold, and prints the rates per input and
                    the output cycles idle and idle with a packet waiting.
``header_top``      one-chunk bad headers back to back on all eight inputs until every
                    input's ERR_HDR reads 65,535, held there for 256 more, ERR_CREDIT at 0,
                    every refunded credit back, and a core reset that clears all sixteen
                    counters
``counter_clear``   release 1.1 only: a clear of every counter in mid-traffic, each read at
                    once after its clear (never the old count, DR-43) and the other fifteen
                    exact, errors in every cycle across a clear with only the outcomes
                    that the interface allows, ``rst_n`` alone and ``presetn`` alone in the
                    wait states of a write, and a write in the first ``pclk`` cycle after
                    each reset ends. After ``rst_n`` a stray flit arrives just after the
                    synchronized release, with writes on both sides of the APB side's
                    view of the release (DR-44). Core resets of 3 to 20 ns while a write
                    waits, which the APB side sees, with two flits after the synchronized
                    release that must stay counted. The ``config`` run of release 1.1 ends
                    with these cases, since the sign-off command allows twelve runs. The
                    ``errors`` run of release 1.1 also clears a saturated ERR_CREDIT, which
                    counts again from 0, and ``header_top`` a saturated ERR_HDR
=================== ==========================================================================

The ``header_top`` run takes 530,431 cycles, beyond the time that the sign-off
command's two-state simulator allows the design's bench, so it is not one of
the twelve runs of ``design.json``. Both sign-off configurations run it as an
extra bench, which the coverage and mutant checks count and the release bars
do not. ``make long-runs`` also runs it in the four-state
simulator, in CI too. Every run in the four-state simulator (``make sim``,
``make known-misses`` and ``make long-runs``, all in CI) also carries four
assertions bound into the RTL modules (``tb/rtr_invariants.sv``): an
output's allocator never holds an empty queue, the link table's read gathers
exactly the streaming chunk of the output that the phase picks,
``reads_left`` is 0 at each output's read turn, and no input takes a spare
from an empty list or adds one to a full list, whose depth the checker takes
from the buffer controller. The sign-off command's
design check fails a bench that binds into the design, so its runs carry no
such assertion.

Packet k of input i goes to entry (i + k) mod 8 of the list ``xp``, ``xm``,
``yp``, this node, ``ym``, ``zp``, ``zm``, this node. Each frame of packets is
therefore a permutation of the outputs, with two inputs on ejection, and no
input sends two packets in a row to the same node. In the ``shuffle_offset``
run, whose messages call it phase 3, the chunk offsets are 3, 0, 5, 1, 4, 2,
6 and 7 for ``xp`` to ``mu1``, so the messaging units start last.

The bound of the ``shuffle`` and ``shuffle_offset`` runs follows from two properties. An output reads
its departure queue from the banks in its own turns without a gap, and a
banked chunk is at the output pins at most 21 cycles after it was at the input
pins (Section 6). A bypassed packet takes 6 cycles, and the idle time of at
most nine cycles after it ends within 23 cycles of the next packet's arrival,
because the next packet cannot arrive more than seven cycles before the
bypassed one's last flit. Each flit therefore leaves at the latest 23 cycles
after it arrived, or one cycle after the flit before it on the same output,
which makes the output a server of one flit per cycle with a latency of 23
cycles. In any stretch of time an output is offered at most one flit per cycle
plus s, the largest difference between two inputs' chunk offsets, because the
offer moves from one input to the next at each frame and the overlaps of
successive frames add up to no more than s. The flits offered to an output and
not yet out are therefore at most 23 + s. With the inputs in step s is 0, and
with the offsets above it is 7, which gives 23 and 30 flits. The two ejection
ports share the offer of two inputs, so ejection as a whole gets twice the
bound, 46 and 60 flits, provided that the two ports take one input's frame
each, which the choice of ejection port in Section 3.2 gives when no packet
waits (ejection trailed by at most 12 flits in phase 2). The bound holds only while every head is granted in its first cycle,
which the link models' credit return of one cycle provides, and while no
messaging unit waits for credit. With the inputs in step that holds. Out of
step it does not, because an injected chunk that queues behind other inputs'
packets returns its credit later than its pool of four chunks covers
(Section 5.3).

The ``shuffle_offset`` run fails on the design as built. Its inputs take
7.75 flits per cycle and its outputs carry 7.72, the messaging-unit inputs
take 0.83 and 0.95, and ``xp``, ``ym`` and ``zp`` take 0.98 to 0.99. An
injection port has four chunks of credit, and its chunks, banked behind
other inputs' packets on shared outputs, return their credits later than the
32 cycles that four chunks cover. The first chunk slot that any input misses
is one of ``mu0``, at cycle 510, while every output's trail is within its
bound (at most 26 of 30, ejection 36 of 60). Missed slots then shift that
port's packets against the other inputs', and six outputs trail the offer by
31 to 56 flits against the bound of 30, and ejection by 65 against 60. The
run prints the first missed slot and the count of missed slots of each input
up to the window end (22 on ``mu0``, 7 on ``mu1``, 2 on ``xp`` and 1 each on
``ym`` and ``zp``). The ``out_of_step`` run loads every output with fresh
permutations at wider offsets and fails further, at 6.00 flits per cycle in
and 5.99 out at worst at its own offsets, with every input held; other
offsets go lower (Section 5.3). Both figures
depend on the seed and on the phase of ``pclk``, which moves the start of
every run. Section 5.3 shows that no pool that the 128-chunk buffer can give
the injection ports covers this wait. The buffer budget stays at 128 chunks,
so both runs stay as misses of this design (DR-41), and both still assert
full rate on every input. They are kept out of the sign-off bench, whose
mutant check needs every run to pass. ``make known-misses`` runs them, in CI
too: ``shuffle_offset`` with seed 1 and ``out_of_step`` with seeds 2 and 5
and, with ``+choose_vc``, seed 78. It passes only while each run fails with
exactly the error lines listed in ``tests/cases/known_misses.txt`` and ends
in BENCH FAIL, so any other failure of these runs fails it.

The ``workload`` run prints ``FIGURE flits_in_per_cycle N`` and
``FIGURE flits_out_per_cycle N`` over a steady window of 1,024 cycles after
warm-up, and the ``shuffle`` run prints ``FIGURE shuffle_flits_in_per_cycle N``
and ``FIGURE shuffle_flits_out_per_cycle N`` over its second phase, a steady
window of 1,024 cycles in which all eight outputs are loaded. A sustained
design gives exactly 8.0 for each. The ``latency`` run prints
``FIGURE head_latency_cycles N``, the largest head latency that it measured.
The goals are at least 8.0 for the four rates and at most 8 for the latency.
The activity for power comes from the ``lockstep`` run, in which all eight
inputs start chunks in the same cycle with mixed lengths and destinations that
change from packet to packet, so that packets meet on their outputs and go
through the banks, and which then fills and drains the whole buffer. Sign-off
takes a workload only from a run that passes on the final netlist, so the
``shuffle_offset`` run, which loads every output more evenly, cannot serve.

The runs of the mended RTL are listed below, in the four-state simulator
with seed 1 and the bench and RTL of commit 8b9e5a1, the known misses by
``make known-misses`` and ``header_top`` by ``make long-runs``.

====================== ======== ======= ===============================================
Run                    Packets  Result  Figures
====================== ======== ======= ===============================================
``workload``           621      pass    8.0000 flits in and out per cycle, injection at
                                        one flit per cycle bypassed (reaction 17) and
                                        banked (reaction 4)
``latency``            3,435    pass    6 cycles idle, with the other outputs busy,
                                        behind a banked packet and in paired streams
``routing``, seed 1    1,316    pass    743 adaptive, 283 escape, 204 swaps, 536 ties
``routing``, seed 2    1,316    pass    593 adaptive, 246 escape, 208 swaps, 429 ties
``routing``, seed 3    1,316    pass    772 adaptive, 322 escape, 212 swaps, 14 ties
``lockstep``           5,408    pass    chunk 1 of a paused packet swept over a read
                                        turn of ``ym_out``
``escape``             4,253    pass    escape streams 21 of 40 and 3 of 56 bypassed,
                                        4 credits back for each
``errors``             17,797   pass    ERR_CREDIT of every input held at 65,535
``core_reset``         797      pass
``apb_reset``          1,443    pass
``config``             640      pass
``shuffle``            1,620    pass    8.0000 flits in and out per cycle (phase 2),
                                        every output 1.0, trail 6 (ejection 12)
``shuffle_offset``     514      fail    7.75 flits in, 7.72 out per cycle (listed)
``out_of_step``,       1,008    fail    6.0030 flits in, 5.9897 out per cycle, outputs
seed 5                                  idle 6,031 of 24,000 cycles (listed)
``header_top``         0        pass    ERR_HDR of every input held at 65,535 after
                                        530,432 cycles (its packets are not tabled)
``config`` (1.1)       4,799    pass    16 counters cleared in traffic, at most 4 wait
                                        states a write; after ``rst_n`` the access phase
                                        at 10.35 ns sees the core in reset (no wait
                                        state, count kept), those from 13.68 ns on
                                        wait and clear, each from the release edge
                                        that it sees
====================== ======== ======= ===============================================

The row ``config`` (1.1) is the ``config`` run of the patched bench of
release 1.1 on the patched RTL (``make eco-sim``), whose other eleven runs
also pass there.

The sign-off command's bench check runs the twelve runs of ``design.json``
in its two-state simulator, and its figures are those of the run records. For
release 1.1 it runs the twelve runs of ``eco/design.json`` on the patched
copy, whose ``config`` run ends with the counter-clear cases.

The cases below are not covered by any run:

* a messaging unit that sends a body chunk without credit (Section 3.5),
* a STATUS read in the ``pclk`` cycle in which the core opens its ports,
* the 24-cycle bound on ejection credit return, because the link models return
  credits within six cycles,
* injection when the link to the next chunk is not known at a chunk's last
  read, which adds up to eight cycles to the credit loop (Section 5.3),
* a counter snapshot that changes within the 1.25 ns bound of its crossing as
  the APB side captures it, because a zero-delay simulation captures the old
  or the new word whole. The ``core_reset`` run sees a reload by a core reset
  only as a count of 0 returned before the APB side sees the reset.

11.2 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
each revision. It checks the testbench on the RTL and on the netlists, coverage
and mutants, equivalence, clock-domain crossings, timing in both modes at the
slow and fast corners with extracted parasitics, port budgets and skew at the
port registers, electrical rules, placement, routing, the power grid, static IR
drop, DRC and LVS. The project writes no copy or wrapper of these checks.

The project's own scripts cover the rest:

* the outline's aspect and utilization of the frozen netlist,
* the SLVT share of the cells,
* a shift simulation through every scan chain, with the chain count and
  domains,
* a short four-state simulation in which no control output is unknown after
  reset,
* the pin comparison of ``narrow`` against ``base`` (north, south and west
  unchanged, east in the same order and layer),
* the floorplan check in CI (utilization, keep-outs, pin sides, macro
  orientation, chains and routing layers).

Release 1.1 is signed off by configurations of its own, beside the
unchanged ones of release 1.0 (Section 10.7).

With one level there is no hierarchy to time flat. The results of synthesis,
layout and sign-off are kept in the run records.

12 Protocol models
==================

.. include:: protocol_models.rst
