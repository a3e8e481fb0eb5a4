.. ============================================================================
.. interface.rst : ports, link protocol and registers of the router
.. ============================================================================

=======================================
Penwortham-RTR Interface Specification
=======================================

1 Interfaces
============

The top module ``torus_router`` has six torus link ports, two messaging-unit
ports and an APB slave. Port indices are 0 ``xp``, 1 ``xm``, 2 ``yp``, 3 ``ym``,
4 ``zp``, 5 ``zm``, 6 ``mu0`` and 7 ``mu1``. ``xp`` is the link to the +X
neighbour, so ``xp_out`` sends towards +X and ``xp_in`` receives from the +X
neighbour, whose traffic travels in the -X direction. A packet that arrives on
``xm_in`` travels +X, and it keeps its direction if it leaves on ``xp_out``.
Y and Z follow the same pattern.

Signals are named from the router's side. Every link input is sampled and
every link output is driven by a flop at the pin, on the rising edge of
``clk``. The APB inputs are sampled on the rising edge of ``pclk``, and the APB
outputs are decoded within the access phase (Section 7.2).

This specification describes release 1.1, which is release 1.0 with ECO 1.
ECO 1 lets a write from APB clear any one error counter. Where release 1.0
behaves differently, a note headed "Release 1.0" gives its behaviour.

2 Signals
=========

The clock, reset and test signals are listed below.

=============== ===== ===== ==========================================================
Signal          Dir   Width Description
=============== ===== ===== ==========================================================
``clk``         in    1     core clock, 800 MHz
``rst_n``       in    1     core and link reset, active low, asynchronous assertion
``pclk``        in    1     APB clock, 100 MHz, asynchronous to ``clk``
``presetn``     in    1     APB reset, active low, asynchronous assertion
``scan_en``     in    1     scan shift enable, 0 in functional use
``test_mode``   in    1     bypasses both reset synchronizers, 0 in functional use
``scan_in``     in    9     scan chain inputs, ignored by the RTL
``scan_out``    out   9     scan chain outputs, driven 0 by the RTL
=============== ===== ===== ==========================================================

Each torus link port P (``xp``, ``xm``, ``yp``, ``ym``, ``zp``, ``zm``) has the
signals below.

====================== ===== ===== =====================================================
Signal                 Dir   Width Description
====================== ===== ===== =====================================================
``P_in_valid``         in    1     a flit is on ``P_in_flit`` at this edge
``P_in_flit``          in    64    flit received
``P_in_credit``        out   1     one chunk of this input's reservation freed
``P_in_credit_vc``     out   2     VC of that credit (0, 1 or 2)
``P_out_valid``        out   1     a flit is on ``P_out_flit`` at this edge
``P_out_flit``         out   64    flit sent
``P_out_credit``       in    1     one chunk freed downstream
``P_out_credit_vc``    in    2     VC of that credit
====================== ===== ===== =====================================================

The messaging-unit ports ``mu0`` and ``mu1`` have the same signals without the
``_vc`` signals, because injection and ejection each use one pool. Their
``_in`` side is injection and their ``_out`` side is ejection.

The APB signals are listed below.

================= ===== ===== ===================================================
Signal            Dir   Width Description
================= ===== ===== ===================================================
``apb_psel``      in    1     select
``apb_penable``   in    1     access phase
``apb_pwrite``    in    1     1 for a write
``apb_paddr``     in    12    byte address
``apb_pwdata``    in    32    write data
``apb_prdata``    out   32    read data
``apb_pready``    out   1     transfer completes at this edge
``apb_pslverr``   out   1     error response, valid with ``apb_pready``
================= ===== ===== ===================================================

3 Link protocol
===============

3.1 Flits, chunks and packets
-----------------------------

A flit is transferred at each rising edge of ``clk`` at which ``P_in_valid``
(or ``P_out_valid``) is high. A chunk is eight flits on eight consecutive
cycles, with no gap inside it. Gaps are allowed only between chunks. A packet
is one to four chunks, and packets are never interleaved on a link. Flit 0 of a
packet is the header, and body flits are carried unchanged.

The header fields are listed below.

========= ===========================================================================
Bits      Field
========= ===========================================================================
[5:0]     destination x
[11:6]    destination y
[17:12]   destination z
[23:18]   intermediate x
[29:24]   intermediate y
[35:30]   intermediate z
[36]      intermediate valid
[38:37]   VC on this link: 0 adaptive, 1 escape phase 1, 2 escape phase 2, 3 illegal
[40:39]   length in chunks minus one
[63:41]   carried unchanged
========= ===========================================================================

3.2 Credits
-----------

Credits count chunks. One pulse on ``P_in_credit`` returns one chunk of this
input's reservation on VC ``P_in_credit_vc``. One pulse on ``P_out_credit``
tells the router that one chunk was freed downstream on VC
``P_out_credit_vc``. There is at most one credit per cycle in each direction
of a link. A partner must never return a credit on VC 3, and the router ignores
such a pulse.

After reset the router returns, for every input and VC, exactly its
reservation as credit pulses, and afterwards one pulse for every chunk freed
after its last read or passed on the bypass. On the escape VCs (1 and 2) a
packet is charged four credits whatever its length, so with the last chunk of
a packet, freed or passed, the router also returns four minus its length. A
discarded packet's paid chunks are refunded (Section 5). The number of pulses
on an input and VC therefore equals its reservation plus the chunks freed,
passed or refunded since reset, plus, on an escape VC, four minus the length
of every packet whose last chunk was freed or passed, and the rest of the
four refunded for a discarded escape packet whose head found four.

The router counts the pulses on ``P_out_credit`` from the synchronized release
of ``rst_n`` on, whether its ports are open or not, so credits that a partner
returns while the router still loads its configuration are kept.

3.3 Sending rules
-----------------

The rule for starting a packet depends on the port, as shown below.

================ ======================================================================
Direction        Rule
================ ======================================================================
Torus output     On VC 0 the router holds credit for the whole packet before the
                 head leaves. On an escape VC it holds four credits, or eight
                 when the packet enters a new ring (Penwortham-RTR Torus Router
                 Specification, Section 3.3), and spends four. It then sends
                 all the packet's chunks.
Torus input      The neighbour follows the same rule.
Ejection         The router holds credit for the whole packet in the port's pool
                 before the head leaves.
Injection        The messaging unit sends each chunk once it holds one credit
                 (the per-chunk rule). The header VC field is ignored.
================ ======================================================================

3.4 Messaging unit obligations
------------------------------

The messaging unit must grant each ejection port at least eight chunks of
credit, which is one largest packet plus its own credit loop. The router
counts at most 31 of them, so a larger pool is used as 31 chunks. After a
reset the messaging unit returns no ejection credit in the first 20 cycles
after its own release of ``rst_n``, because the releases may be 16 cycles
apart and the router counts credits only from its own synchronized release. For full rate it
must return each chunk's credit within 24 cycles of that chunk's last flit. It
must always drain ejection, whatever the state of its injection side, because
ejection is the sink of every route.

For full rate on injection the messaging unit must send each chunk's flit 0
within its reaction time of the credit that pays for it. A credit pays for
the chunk four places after the chunk that returned it. A stream of packets
from one injection port to an otherwise idle output takes the bypass, and
while it stays there 17 cycles are enough. A head that waits for downstream
credit, or a first packet that meets contention, moves the stream to the banks
for as long as its output stays busy, and there the reaction time is 19 - L
cycles, where L is 1 to 15, so 4 cycles serve in both cases (Penwortham-RTR
Torus Router Specification, Section 5.3). These times hold while each injected
chunk is the next one that its output reads. A chunk that waits behind other
inputs' packets on its output returns its credit later by that wait, and a
wait longer than the margin of the reaction costs the port chunk slots. A
slower messaging unit, or one whose chunks queue, loses rate but never
correctness.

The injection pool holds four chunks, so chunk k + 4 can start no earlier
than the first chunk slot after the credit of chunk k plus the messaging
unit's reaction R. Counted from a chunk's flit 0 at the pins, that credit is
back after its loop D, which is 15 cycles on the bypass and 13 + L cycles in
the banks, plus W, the time that the chunk waits on its output behind other
inputs' packets. The port keeps full rate while D + R is at most 32 cycles
for every chunk, that is while W is at most 19 - L - R in the banks. A port
whose chunks all take the same loop sustains 32 / (8 x ceil((D + R) / 8))
flits per cycle, as the table below gives.

=================== ========================= ====================
Loop D + R          Slots for four chunks     Flits per cycle
=================== ========================= ====================
up to 32 cycles     4                         1.00
33 to 40 cycles     5                         0.80
41 to 48 cycles     6                         0.67
49 to 56 cycles     7                         0.57
=================== ========================= ====================

A port whose loops vary lies between the rate of its longest loop and full
rate, because a late chunk shifts the chunks after it into later slots and
gives them slack. In the testbench's ``shuffle_offset`` run (inputs out of
step, R = 1, a window of 1,024 cycles) the loops of ``mu0`` run from 15 to 57
cycles, mean 29.2, with 37 of 106 chunks over 32, and those of ``mu1`` from 16
to 74, mean 27.1, with 12 of 121 over 32. The table bounds the ports below at
0.57 flits per cycle, and they take 0.83 and 0.95, with 22 and 7 chunk slots
missed. In the ``shuffle`` run (inputs in step) every injected chunk is
bypassed with a loop of 15 cycles, and both ports take 1.00.

The torus inputs are held by the same wait, because a torus sender's credit
on each VC returns only as its chunks leave. With destinations that change
with every packet, the inputs out of step and every output offered one flit
per cycle, the router carries 6.00 flits per cycle in and 5.99 out at worst
over seeds 1 to 100 at the offsets of the testbench's ``out_of_step`` run (3,
23, 31, 5, 25, 2, 28 and 29 cycles for ``xp`` to ``mu1``), and every input is
held, the injection ports to 0.52 and 0.60 and the torus inputs to 0.71 to
0.88 flits per cycle at seed 5. Other offsets go lower, to 5.89 in and 5.90
out over seeds 1 to 100 with offsets of 11, 1, 21, 29, 28, 15, 31 and 23
cycles and the messaging units in chunk cycles 5 and 6 (the testbench with
its offsets changed), and no worst case over offsets is known
(Penwortham-RTR Torus Router Specification, Section 5.3). Full rate on every
input is kept with the inputs in step.

On injection the messaging unit must follow the per-chunk rule inside a packet
as well. A body chunk sent without credit is a protocol violation and lies
outside this specification. The router counts and discards that chunk and the
rest of its packet, but the head may already be on its output, which then
waits for the missing chunk. The router's buffer is undefined from then on,
and other ports' packets may be corrupted, until the next core reset.

4 Forwarding
============

Every packet leaves on an output and VC that the routing rules of the
Penwortham-RTR Torus Router Specification, Section 3, allow, and the choice
between allowed outputs is free. The forwarded packet differs from the received
one only in the header fields below.

=================== ===================================================================
Field               Value on the output
=================== ===================================================================
[38:37] VC          the VC granted on the next link (0, 1 or 2), or 0 on ejection
[36] valid          0 if the intermediate node is this node, otherwise unchanged
all other bits      unchanged, the intermediate fields included
=================== ===================================================================

The head latency from input pins to output pins is at most eight cycles with no
contention, also when the other seven outputs carry other inputs' traffic,
and for every packet of a back-to-back stream to an otherwise idle output
whose first packet met no contention and waited for no credit. The design as
built takes six on the bypass.

5 Errors
========

A header is bad if any destination coordinate is at or above its ring size, if
the intermediate-valid bit is set and any intermediate coordinate is at or
above its ring size, or if a torus input receives VC 3. A bad packet is counted
once in its input's ERR_HDR counter and discarded whole, that is all the chunks
that its length field gives. Chunks that its sender paid for are refunded, so
their credits come back. On an escape VC a bad packet whose head found a
balance of four is refunded all four credits, its length in chunks and four
minus the length with them.

The router tracks each sender's credit balance for every input and VC, and a
chunk that arrives while the balance does not cover it is a flit without
credit. Whether a chunk that arrives within one cycle of the pulse that
returns a credit on its input and VC finds that credit is free. The rules differ by port, as listed below. Unless the table says
otherwise, the packet is discarded whole, each chunk that was paid for is
refunded, and each chunk without credit adds one to the input's ERR_CREDIT
counter.

=================== ======================================================================
Port                Rule
=================== ======================================================================
Torus input         The head must find a balance of at least the packet's length on VC 0,
                    and of at least four on VC 1 and 2, where a kept packet takes four.
                    If it does not, the first chunks up to the balance are paid and
                    refunded, and every later chunk counts once. A packet whose head
                    finds a balance of zero therefore counts once per chunk. A packet
                    on VC 1 or 2 whose balance covers its length but not four is
                    discarded, its chunks are refunded, and it counts once.
Injection           Each chunk needs a balance of one. A chunk without it counts once,
                    and the rest of its packet is discarded, paid chunks refunded and
                    unpaid chunks counted. If the head was accepted, the case of
                    Section 3.4 applies.
VC 3 on a torus     Counts once in ERR_HDR only. Its chunks are neither paid nor
input               counted as flits without credit.
Ports closed        Every flit that arrives counts once, whatever its position in a
                    packet (Section 6).
=================== ======================================================================

A bad header on a legal VC is checked whatever the balance, so a bad packet
that also lacks credit counts once in ERR_HDR and once in ERR_CREDIT for each
chunk without credit. A bad header on VC 1 or 2 whose balance covers its
length but not four counts once in ERR_HDR and once in ERR_CREDIT.

The counters are 16 bits wide and saturate at 0xFFFF. Each is cleared by a
core reset and by an APB write to its own register (Section 7.2).

Release 1.0. The counters are cleared only by a core reset.

6 Resets
========

6.1 Link reset
--------------

``rst_n`` is a link reset. The system applies it to both ends of every link at
once, that is to the six neighbours' link logic and to the messaging unit's,
and the releases may be up to 16 cycles apart. A partner that is not reset with
the router is outside this specification.

While ``rst_n`` is asserted, and until its synchronized release two or three
``clk`` edges after it rises, the router ignores every ``_in_valid``, drives no
valid and no credit, and counts nothing. After release the core loads its
configuration from the APB registers and checks it (Section 7.3), and gives
every input its two spare chunks. It holds every credit for at least 32 cycles,
until the configuration is accepted and until the spares are in place. At the
nominal clocks, with ``presetn`` high, the first credits leave within 50
cycles after ``rst_n`` rises, or within 80 if ``rst_n`` asserted again during
the configuration fetch of the release before. The core starts the next
fetch only once the cut fetch's request has been seen to fall on the APB side
and its acknowledge has fallen and crossed back; by the synchronizers' delays
the first credit then leaves at most about 75 cycles after the last rise of
``rst_n``. The core then opens the ports and returns each input's reservation
as credits, one per cycle on each link, in VC order 0, 1, 2 on torus links.
Every sender therefore starts from zero.

6.2 Each reset alone
--------------------

The outcome of each reset is given below.

================================== ========================================================
Event                              Outcome
================================== ========================================================
``rst_n`` alone, in mid-traffic    Buffer, queues, credits and counters cleared. APB
                                   registers kept. Packets in the buffer are lost.
Flit in the first cycle after      Ignored and not counted.
``rst_n`` rises
Flit after the synchronized        Each flit counted as a flit without credit and
release, before the ports open     discarded.
APB access while the core is in    Completes normally. STATUS shows CORE_RESET = 1 and
reset or loading                   RUNNING = 0 until the ports open or the check fails.
                                   While the APB side sees the core domain in reset, a
                                   counter read returns 0 with no wait state, and a
                                   write to an ERR register completes with no wait
                                   state and ``apb_pslverr`` = 0 and clears nothing.
                                   The APB side sees a core reset of at least one
                                   ``pclk`` period from the second or third ``pclk``
                                   edge after ``rst_n`` falls. It may miss a shorter
                                   one, or see it only after an access has begun.
Counter read waiting when          Completes with data 0 once the APB side sees the core
``rst_n`` asserts                  reset, without waiting for the snapshot.
Write to an ERR register waiting   Completes with ``apb_pslverr`` = 0 once the APB side
when ``rst_n`` asserts             sees the core reset, with no further wait. Every
                                   counter is 0 from the core reset.
Write to an ERR register in the    The APB side sees the core's release at the second
first cycles after ``rst_n`` rises ``pclk`` edge after the third ``clk`` edge after
                                   ``rst_n`` rises. A write whose access phase begins
                                   before then completes with no wait state and
                                   ``apb_pslverr`` = 0, and clears nothing, so an error
                                   that the core counts before then (for example a flit
                                   after the synchronized release, before the ports
                                   open) stays counted, and a later read returns it. A
                                   write whose access phase begins later waits and
                                   clears as in Section 7.2. At the nominal clocks,
                                   after a core reset that the APB side sees, an
                                   access phase that begins up to 12.5 ns after
                                   ``rst_n`` rises sees the core in reset, and one that
                                   begins 23.75 ns or more after sees it released.
                                   One that begins between them can fall either side,
                                   by the phase of ``pclk`` against ``clk``. A write made once
                                   STATUS shows RUNNING = 1 or CONFIG_FAULT = 1 always
                                   waits and clears.
``presetn`` alone, in mid-traffic  Registers return to their defaults. Traffic continues
                                   on the core's shadow copy. ``apb_pready`` low while the
                                   synchronized APB reset is asserted.
``presetn`` alone while a write to The transfer does not complete, because
an ERR register waits              ``apb_pready`` is low while the synchronized APB reset
                                   is asserted. The counter is cleared if the APB reset
                                   asserts after the ``pclk`` edge that ends the write's
                                   first access cycle, and is left as it was if it
                                   asserts before that edge. Traffic and the other
                                   fifteen counters are not affected.
APB transfer in the first cycle    ``apb_pready`` stays low until one cycle after the
after ``presetn`` rises            synchronized release, which comes two or three ``pclk``
                                   edges after ``presetn`` rises. The transfer then
                                   completes normally. A write takes effect, because
                                   writes are taken in every access cycle from the
                                   synchronized release on. A write to an ERR register
                                   then waits as in Section 7.2 and clears its counter.
Core release while ``presetn`` is  The core waits with its ports closed and loads the
asserted                           register defaults once the APB reset ends.
``presetn`` asserted during the    The core takes every register either as written or
configuration fetch                as reset, never a mix.
``test_mode`` = 1                  Both resets act directly, without the synchronizers.
================================== ========================================================

Release 1.0. A write to an ERR register never waits. It completes with
``apb_pslverr`` = 1 in the first access cycle in which ``apb_pready`` is
high, and changes nothing.

7 Registers
===========

7.1 Register map
----------------

The registers use 12-bit byte addresses and 32-bit data in the ``pclk``
domain. They are listed below.

======================= ============ ====== ================================== =================
Offset                  Name         Access Fields                             Reset
======================= ============ ====== ================================== =================
0x000                   NODE         RW     [5:0] x, [13:8] y, [21:16] z       0x0000_0000
0x004                   RING         RW     [6:0] Sx, [14:8] Sy, [22:16] Sz    0x0004_0404
0x010 + 4p, p = 0..5    RESV_p       RW     [7:0] VC0, [15:8] VC1, [23:16] VC2 0x0008_0804
0x028                   RESV_MU0     RW     [7:0] pool                         0x0000_0004
0x02C                   RESV_MU1     RW     [7:0] pool                         0x0000_0004
0x040                   STATUS       RO     see below                          see below
0x100 + 8p, p = 0..7    ERR_HDR_p    RO/WC  [15:0] bad headers of input p      0
0x104 + 8p, p = 0..7    ERR_CREDIT_p RO/WC  [15:0] flits without credit of     0
                                            input p
======================= ============ ====== ================================== =================

RW registers are read and written. RO registers are read-only. An RO/WC
register is read-only, and a write of any data clears it to 0 (Section 7.2).

RESV_p holds the reservations of torus input p in chunks. Unused field bits
read 0 and ignore writes. An access to an unmapped offset, or a write to
STATUS, completes with ``apb_pslverr`` = 1, the write is ignored and read
data is 0. A write to an ERR register completes with ``apb_pslverr`` = 0, and
its data is ignored. Read data is 0 during every write.

Release 1.0. ERR_HDR_p and ERR_CREDIT_p are RO. A write to them completes
with ``apb_pslverr`` = 1 and is ignored, like a write to STATUS.

The STATUS fields are listed below. The cause bits are 0 unless CONFIG_FAULT
is 1, and several can be set at once.

===== ================== ==============================================================
Bit   Name               Meaning
===== ================== ==============================================================
0     RUNNING            ports open
1     CONFIG_FAULT       the loaded configuration failed its check
2     CORE_RESET         core domain in reset, or not yet RUNNING or CONFIG_FAULT
8     RING_RANGE         a ring size is outside 1 to 64
9     NODE_RANGE         a node coordinate is at or above its ring size
10    RESV_MINIMUM       a reservation is below its minimum
11    RESV_SUM           the sum of all 20 reservations is above 128
===== ================== ==============================================================

STATUS reflects the core and is not changed by ``presetn``.

7.2 Access timing
-----------------

Every transfer has a setup phase and an access phase. Reads and writes of NODE,
RING, RESV and STATUS complete with no wait state, with ``apb_pready`` high in
the first access cycle. ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` are
decoded within the access phase from the address, the control inputs and
``pclk`` registers. A write to NODE, RING or RESV is taken at the end of every
access cycle, so a write that is extended by wait states is written again
with the same data.

A read of an ERR counter inserts wait states until a fresh snapshot of all
sixteen counters has crossed from the core domain. The snapshot is taken after
the access phase begins, so every event counted before the read began is
included. An error is counted one ``clk`` cycle after its flit is at the
pins. At the nominal clocks a counter read completes within eight wait
states. While the core domain is in reset, a counter read returns 0 with no
wait state.

A write of any data to ERR_HDR_p or ERR_CREDIT_p clears that one counter. The
other fifteen keep counting. The write inserts wait states like a counter
read, and it completes only once the clear has taken effect in the core, so a
read that follows, even in the next transfer, never returns the count from
before the clear. At the nominal clocks it completes within eight wait
states. A write clears once, however many wait states it takes. Every error
counted before its access phase began is cleared, and every error counted
after it completes is kept. An error counted during its wait states may fall
either side of the clear. An error counted in the same core cycle as the
clear is kept, so the counter then reads 1. A counter that has saturated at
0xFFFF counts again from 0 after its clear.

While the APB side sees the core domain in reset, a write to an ERR register
completes with no wait state and clears nothing. The APB side sees the core's
release one to two ``pclk`` cycles after the synchronized release of
``rst_n``, so an error that the core counts in that time stays counted and is
returned by a later read (Section 6.2).

Release 1.0. A write to an ERR register completes with no wait state and
clears nothing.

7.3 Configuration
-----------------

Configuration takes effect only at a core reset release. On release the core
fetches the register values through a request/acknowledge handshake into
shadow registers and checks them against the rules below. Writes while the core
runs change nothing in the core until the next core reset, and they read back
as written. The core uses the default reservations as constants. A
configuration that passes the check holds exactly the defaults, because the
minimums add up to the whole buffer of 128 chunks.

* Each ring size is 1 to 64.
* Each node coordinate is below its ring size.
* Each torus input has at least 4 chunks on VC 0, 8 on VC 1 and 8 on VC 2.
* Each injection pool has at least 4 chunks.
* The 20 reservations add up to 128 chunks or fewer.

A configuration that passes opens the ports. One that fails keeps every port
closed until the next core reset. No credit is returned, every arriving flit is
counted as a flit without credit and dropped, and STATUS shows CONFIG_FAULT
with its cause bits.

8 Concurrent requests
=====================

The outcome wherever two requests can meet on one address or resource is
given below.

=================================== ===================================================
Case                                Outcome
=================================== ===================================================
Two inputs want one output VC       One is granted, and the order is free (the RTL uses
in one cycle                        a fair round robin). An output sends each packet
                                    whole and never interleaves packets.
Several outputs allowed for one     Any allowed output with credit, and the choice is
packet                              free. Ejection uses either port with whole-packet
                                    credit, and the order between them is free.
Packets of one source to one        The order is free, because they may take different
destination                         outputs, VCs and ejection ports.
Two outputs want chunks of one      Both read, each in its own read turn. Reads never
input in one cycle                  meet on a bank.
A packet is granted to an output    It is banked and leaves after the packets queued
for which another input's packet    before it on the same VC. The order across VCs is
is queued or streaming from the     free. A packet takes the bypass only when the
banks                               output's queues are empty and the output is idle or
                                    passes a bypassed packet that ends before the new
                                    head arrives.
Several inputs start chunks in one  Each input writes its flit 0 in its own write turn
cycle                               on bank 0, so their links are written in different
                                    cycles and none waits.
Chunk allocation and frees in one   The allocation takes the free chunk chosen in the
cycle                               cycle before. Chunks freed in this cycle become
                                    their owner's spare or enter the free map at its
                                    end. No chunk is given out twice.
Credit and free for one input and   Both are counted, so no credit is lost or doubled.
VC in one cycle                     One pulse leaves per cycle per link, lowest VC
                                    first.
Credit arrives on ``P_out_credit``  Both take effect. The new credit can be used from
while the allocator spends credit   the second cycle after it is at the pins.
on that output VC
APB counter read during traffic     All sixteen counters are captured in one core cycle.
                                    An event in that cycle may fall either side.
APB write to an ERR register and    The error is kept, and the counter reads 1 after
an error of that counter in the     the clear.
core cycle of the clear
Errors of a counter during the wait Each may be cleared or kept, and the order is free.
states of a write that clears it    Errors before the access phase are cleared, and
                                    errors after the write completes are kept.
APB write to an ERR register while  Only the addressed counter is cleared. The other
other counters count                fifteen keep counting.
APB write to an ERR register, then  The read returns the count since the clear, never
a read of it in the next transfer   the old count.
APB write to an ERR register just   Clears nothing while the APB side still sees the
after ``rst_n`` rises               core in reset. An error counted in that time stays
                                    counted (Section 6.2).
APB write during the core's         The core gets each register whole, either before or
configuration fetch                 after the write. The order is free.
STATUS read while the core opens    The bits cross one by one, so a read in the ``pclk``
its ports or fails its check        cycle of the change may show some bits old and some
                                    new. The next read is consistent.
Read and write of one bank word in  Never happens. See below.
one cycle
Bad header without credit           Counted once in ERR_HDR, and once in ERR_CREDIT for
                                    each chunk without credit (Section 5).
Counter at 0xFFFF and a new event   Stays at 0xFFFF until a core reset or a write
                                    clears it. After the clear it counts from 0.
=================================== ===================================================

Release 1.0. A counter is cleared only by a core reset, so the rows on a
write to an ERR register do not apply, and a counter at 0xFFFF stays there
until the next core reset.

A bank word is never read and written in one cycle. In cycle t, bank b is
written only by input i with b = (t + i) mod 8 and read only by output j with
b = (t + j) mod 8. A chunk is read only after the write of its flit 0 and is
freed only after its last read has been issued, and an input writes only the
chunks that it holds, so a word being read is never one that an input writes
in the same cycle. The only exception is a bypassed head, whose first flits
may be written into a spare that its input keeps, and which no output reads.
