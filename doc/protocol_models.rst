.. ============================================================================
.. protocol_models.rst : Murphi models of the link and allocation protocols
.. ============================================================================

Three Murphi models in ``protocol/`` check the link protocol, one escape ring
and the central buffer cycle by cycle. ``make model`` runs them with Rumur
outside CI, and a model that runs past five minutes counts as failed. Four
variants are written from the same sources with ``sed``. One checks that the
buffer drains, and three must end in an error: a spare list of three entries,
and the faults of DR-24 and DR-30.

12.1 Link model
---------------

``link.m`` holds a ring of four routers joined by their plus links, each with
its messaging unit. Every input keeps three link VCs sized by the default
reservations (4, 8 and 8 chunks) and an injection pool of 4 chunks. Packets are
1 or 4 chunks long and take one of three routes: one hop, two hops, or two hops
to an intermediate node and one more after the swap. The allocator offers the
adaptive VC first and otherwise the escape VC of the packet's phase under the
bubble rule of Section 3.3. An escape VC charges every packet four credits,
needs eight to enter a ring and four to keep to it, and returns the four when
the packet is freed. Injection takes one credit per chunk. The model starts with every
link in reset. Routers and messaging units are released up to 16 cycles apart,
each router holds its credits for 32 cycles and then returns its
reservations. A credit that reaches a sender in reset, or a flit sent to a
closed port, is an error.

It checks that the credits of every link and pool balance with the credits
charged for the packets held, that no buffer holds more than its reservation, that every packet ejects
at its destination with its intermediate bit clear, that some packet can
always move, and that from every state the network can drain.

The model leaves out the following:

* the minus links, because on a ring of four a minus escape packet travels one
  hop and then ejects, so those links add no cycle to the escape layer,
* the one-per-cycle credit queue, since credits return in the step that frees
  the chunk, and a later credit only delays its sender,
* flits and chunk streaming, since a packet crosses a link in one step once it
  has credit, and an injected packet moves on only when it is whole,
* ejection credit, because the messaging unit always drains ejection,
* a reset in mid-traffic, which returns every table to the start state, since
  both ends of every link are reset together,
* more than three live packets, and more than one while any router still holds
  its credits.

Because an injected packet moves on only when it is whole, the model cannot
show the deadlock of DR-10, which needs a partly injected packet on an output.

The model does not exercise a deadlock of the escape ring. With at most three
live packets the ring of four never fills, and a run with the bubble rule taken
out also ended without error. A version with four live packets had explored
3.57 million states, with its queue still growing, when it reached the
five-minute limit, so the model was cut back to three. The escape ring model of
Section 12.2 covers the bubble rule instead.

12.2 Escape ring model
----------------------

``ring.m`` holds one escape VC of one ring in the +X direction. Each node has
the escape buffer of its input from the node before, eight chunks as in the
default reservation, and its sender keeps the credits for the next buffer. The
adaptive VCs are taken as full, so a packet on the ring stays on it until it
ejects. A packet enters the ring at any node whenever the bubble rule allows,
which stands for injection, for the adaptive VCs and for packets that change
dimension or phase. It is 1, 3 or 4 chunks long and has 1 or 2 hops to go. A
packet at the head of a buffer either ejects, since ejection always drains, or
continues to the next node once its sender holds the credits. Its chunks are
then freed one at a time, and each returns one credit to the node before. The
last chunk also returns the rest of the charge, four minus the length. A node
sends one packet at a time on the ring. The model starts from an empty ring.

A packet that is alone in its buffer may also pass the node on the bypass
(Section 4.2). This stands for a packet granted in its first cycle to an idle
output, and it allows more than the hardware does, because the model does not
track that first cycle. A passed chunk returns one credit as it passes, and
the last one returns the rest of the charge, as a freed chunk does. The
credits of a passed packet are therefore those of a stored one, and the model
merges the two cases.

A constant selects the rule. The rule in force charges every packet four
credits and needs eight to enter and four to continue. The first rule charged
a packet its own length and needed its length plus four to enter. ``make
model`` writes the first-rule variant from the same source with ``sed``, on a
ring of eight nodes, and starts it from the failing case of DR-24. A packet has
just entered node 3 and left four chunks free, node 2 holds packets of 1, 4
and 3 chunks, node 1 and every other node are full, and every packet goes on
in +X. The target ``model-ring-old`` passes only when Rumur reports that no
packet can move.

A second constant drops the rest of the charge from the last passed chunk,
the fault of DR-30. ``make model`` writes this variant as well, and the target
``model-ring-dr30`` passes only when Rumur reports that the escape credits no
longer balance.

It checks that the credits of every node balance with the charge of the
packets and departing chunks in the next buffer, that no buffer holds more
than eight chunks, that no credit count rises above eight, that some packet
can always move while the ring holds one, and that from every state the ring
can drain.

Four nodes are enough for the rule in force. A ring of four is the smallest on
which an escape packet continues, and eight chunks are the reservation. Under
the rule every packet takes one slot of four credits, so each buffer holds
zero, one or two slots whatever the lengths. An entry needs two free slots and
leaves one, and a packet that continues only moves a slot back by one node, so
the ring always keeps one free slot once its departures have ended. The buffer
before that slot either has a head that fits into it, or is empty and has free
slots of its own, and going back around the ring reaches a packet that can
move. Neither step depends on the ring size or on
the hops, and the model checks the same steps with the credit return chunk by
chunk.

The model leaves out the following:

* 2-chunk packets, to keep the run within five minutes, since every length
  takes one slot and they add no credit state,
* the minus direction, which mirrors the plus one,
* ejection chunk by chunk, because an ejecting packet is freed in one step,
* flits, the credit queue and its timing, since a later credit only delays its
  sender,
* the other rings and phases, which enter this one as new packets,
* link reset, which the link model covers.

The failing case was built by hand for the review, and the model does not show
that the first rule reaches it from an empty ring. On a ring of four every
packet that continues arrives at its destination, and a 4-chunk packet that
must continue can only enter an empty buffer, so the case cannot be built
there. The first rule from an empty ring of four explored 7.2 million states
in five minutes without an error.

12.3 Allocation model
---------------------

``alloc.m`` runs the central buffer one clock cycle per step for two inputs,
two outputs and six chunks. Input 0 reserves five chunks and input 1 one. Five
is one more than the spare list holds, so the list and not the reservation
bounds the spares of input 0. A chunk has three flits, the buffer three banks,
and the bank phase counts modulo three. Three is the fewest at which a head
takes its spare, one cycle after its bus cycle, before the next chunk of its
input is decoded. The turns follow Section 4.1 with eight replaced by three.
Input i hands the write crossbar the staged flit of lane (phase + 1 + i) mod
3, output j chooses the read of flit 0 when the phase is (2 - j) mod 3, and it
reads the link table when the phase is j.

The model holds the following, cycle by cycle:

* the decode stage, which pushes the head entry with the front spare and takes
  a spare for a body chunk, the input's bus and its staging line up to the
  bypass tap at stage 2, the write crossbar register and the bank write,
* the started bit, the link and the link broadcast, all written with the bank
  write of flit 0, and the linked bit, which that write clears,
* switch allocation with the bypass rule of Section 4.2, the bypass pulse one
  cycle later, which clears the start record, masks the started bit of that
  input and leaves the head's spare in place, and the departure queue, which
  the output sees two cycles after the grant,
* the output's read turn, its registered bank address, the read crossbar with
  the banked word and the bypass tap, the stream of a bypassed packet and the
  pass credit one cycle after each chunk's last flit,
* the free after the last read, the marked free at the output's table turn,
  the spare list of four entries, which the allocator and plain frees fill up
  to two, the free map with its registered next chunk, one grant per cycle by
  round robin and the count of chunks that each input holds,
* the credit queue, which returns one credit per cycle to each sender.

A sender takes one credit for each chunk. Before any chunk it may wait any
number of cycles, whether it holds credit or not, since the interface allows
gaps between chunks. Input 0 sends packets of one or four chunks to either
output. Input 1 sends 1-chunk packets to output 0 and 2-chunk packets to
output 1, and with its single credit every 2-chunk packet waits at least for
the credit of its own first chunk. When both inputs want one output in one
cycle the winner is free, since the order between inputs is.

It checks the following:

* every chunk is in exactly one place (the free map, the next free register,
  a spare list or the data of its input), and no chunk is given out twice,
* no input holds more chunks, spares included, than its reservation,
* no spare is added to a full list of four, which an assertion checks at
  every add,
* the credits of every input balance. The reservation equals the sender's
  balance, plus the credits in the queue, the chunks held as data, the heads
  whose spare is still to be taken and the passed chunks whose credit has not
  left the output,
* no lane of a chunk is read before it is written, and every read finds the
  chunk and packet that the output expects,
* every write and read keeps to its own turn, no bank word is read and written
  in one cycle, and no two link writes fall in one cycle,
* no chunk starts a new life while the link from its last life is still
  expected, unless it is that link's own successor, and no such chunk goes
  back to the free map,
* the link of a started chunk names the next chunk of the same packet,
* every flit of a bypassed packet is taken from the tap exactly once and in
  order, no other flit is taken, and no bypassed flit meets a banked word on
  the read crossbar,
* the flits that a bypassed head leaves in the staging line are written only
  into the spare that its input keeps, which has not started,
* packets of one input to one output leave in order.

Nine cover points must each be reached, or the run fails: a bypassed
packet, a masked started bit, a bypassed head written into a kept spare, a
packet banked after it lost its first cycle, a link read from the table, a
marked free, a late link heard after a marked free, a chunk linked to itself
and a full spare list.

The variant ``alloc-drain`` sends every packet of both inputs to output 1,
with one or four chunks from input 0 and one or two from input 1, and checks
that the buffer can always drain, that is, every sender gets its reservation
back. Output 1 is chosen because the list never fills on output 0, whose table
turn falls in the phase of the link writes of input 0. Rumur's liveness check
did not finish on the crossing traffic within five minutes. It was still
proving states after exploring them all.

The variant ``alloc-three`` gives each input a spare list of three entries.
The target ``model-alloc-three`` passes only when Rumur reports that a spare
was added to a full list, which shows that the model finds the overflow that
the list of four must not have.

The model leaves out the following:

* the VCs and the escape charge, which the ring model covers,
* downstream credit, so a head waits in its arrival queue only when it loses
  to the other input, and it is then granted in the next cycle,
* departure queue room, because the queues are as deep as the buffer,
* adaptive routing, since every packet names its output,
* header checks, discards and resets,
* staging stages 3 to 7, because with three lanes the delay is at most two,
* the second cycle in which a head may still take the bypass (DR-32). The
  model grants the bypass only in the head's first cycle and taps stage 2, as
  the lane change did before DR-32, while the RTL taps stage 3 and holds a
  grant of the first cycle one cycle in the output, so that both start alike.
  The RTL's rule is covered by the testbench alone,
* the output register and the header VC rewrite, which follow the read
  crossbar without a choice,
* packets of two and three chunks from input 0. The 2-chunk packets alone
  took the run to 415 seconds. The first chunks of a 4-chunk packet take the
  same timings, but none of them ends its packet with a new head right behind
  it. A run with every length from input 0 explored 14,188,856 states in 761
  seconds and found no error,
* crossing traffic from input 1 other than the two flows above,
* the eight lanes of the RTL. With three lanes the list of input 0 fills only
  on output 1, while in the RTL the cycles in which a fourth spare can arise
  depend on the lag of each input and output pair (Section 4.1). The bound of
  four for every pair rests on Section 4.5 and the testbench.

Chunk numbers form a symmetric type. A free chunk carries no state, so the
lowest free chunk can stand for any of them.

12.4 Results
------------

The table below gives the last run of ``make model``, with four threads and
Rumur's ``--pack-state off``. The whole run took 7 minutes 50 seconds,
compiling included. With several threads the states explored until the first
error, and the trace, vary from run to run.

===============  ===========  ===========  =======  ===================================
Model            States       Rules fired  Seconds  Result
===============  ===========  ===========  =======  ===================================
``link``         376,030      1,264,234    22       no error
``alloc``        2,983,180    6,022,761    163      no error, every cover point reached
``alloc-drain``  294,313      529,900      102      no error, the buffer drains
``alloc-three``  220,670      358,753      9        spare list overflow, as expected
``ring``         1,794,001    8,153,676    80       no error
``ring-old``     2            2            0        no packet can move, as expected
``ring-dr30``    734          1,120        0        credits lost, as expected
===============  ===========  ===========  =======  ===================================

The cover points of ``alloc`` were reached as listed below.

=============================================  ==========
Cover point                                    Times
=============================================  ==========
Packet passed on the bypass                    419,442
Started bit of a bypassed head masked          92,226
Bypassed head written into a kept spare        756,770
Banked after losing the first cycle            37,204
Link read from the table                       58,188
Chunk freed before its link                    40,494
Late link heard after a marked free            253,959
Chunk linked to itself                         173,945
Spare list full                                210
=============================================  ==========

The trace of ``alloc-three`` had 29 cycles in the last run and 23 in the
shortest run seen. Input 0 sends a 4-chunk packet to output 1 while that
output is busy with a 2-chunk packet of input 1, so the packet is banked.
Chunk 1 takes its spare, the allocator refills the input to two, and in the
next cycle output 1 frees chunk 0 marked, because the link to chunk 1 is not
yet written. The sender then pauses with credit in hand, and output 1 reads
chunk 1 to its end and frees it marked too. That is the fourth spare, and it
overflows the list of three.

The trace of ``ring-old`` has two steps. Node 2 sends its 1-chunk packet to
node 3, which leaves node 3 with three free chunks, and the freed chunk gives
node 2 one. The next heads at nodes 2 and 1 each need four, and every other
node sees none free.

The trace of ``ring-dr30`` has three steps. Node 1 lets a 1-chunk packet
with two hops to go enter node 2 (credit 8 to 4), node 2 passes it on the
bypass, and the passed chunk returns one credit to node 1 (4 to 5). The other
three are lost, so node 1 can never again let a packet enter the ring, which
needs eight.

12.5 Findings and decisions
---------------------------

The link model found no fault. The escape ring model shows the deadlock of
DR-24 under the first rule and the lost credits of DR-30 without the rest of
the charge, and finds neither under the rules in force. The allocation model
finds no fault in the lane design, and no input holds a fifth spare. In
writing it, the following were found.

* No bypass is ever held behind a stream in the model. The bus carries a
  packet's last flit at least one cycle before the next head, the tap is two
  cycles behind the bus and the pulse one cycle behind the grant, so the
  stream of the same input takes its last flit by the cycle of the pulse at
  the latest. The model asserts this. The RTL's register that holds a
  first-cycle grant for one cycle exists for DR-32, which the model leaves
  out.
* No two link writes fall in one cycle. Flit 0 of input i is written only in
  the cycles where (t + i) mod 8 = 0, which differ between inputs, so the
  link write port never has to choose and no link waits for it.
* A marked spare can keep a late link until it is used again. When its
  successor went to another spare, the late link still sets the marked
  chunk's linked bit. If the chunk then becomes a head, the bit is stale
  until the bank write of its flit 0, which clears it. No output reads it in
  that time, because the chunk has not started. The first invariant on links
  failed on this case and was narrowed to started chunks. The RTL must clear
  the linked bit with every started bit.
* A spare list of three entries overflows, as ``alloc-three`` shows. The
  overflow needs a reservation of at least four chunks and a packet of at
  least three, so that two marked frees land on the two spares that the
  allocator keeps, and in its trace the sender pauses with credit in hand.
  With packets of four chunks one packet could stack three marked frees if
  the bound of Section 4.5 did not hold, and the list of four is never
  exceeded.

Earlier versions of the allocation model found the fault of the first cut,
in which an output freed each chunk at its last flit and then followed a link
that was not yet written. The marked free of Section 4.5 resolves it, and the
model now checks that rule.

The decisions taken in writing the models are listed below.

* The ring has four routers, because on a ring of three every minimal route is
  one hop and no escape packet ever continues around the ring.
* Release steps are 16 cycles, so the skew is one step and the hold two.
* The allocation model keeps the flits that a bypassed head leaves in the
  staging line. They are written into the kept spare and leave its lanes
  unknown, so a later read of them would fail.
* Order tags are reset when a flow has nothing in flight, so that states
  differ only in what is in flight.
* The link of a chunk whose linked bit is clear is undefined, because no
  output reads it. This cut the states of the allocation model about twelve
  times.
* The order of packets within one flow, from one source to one destination, is
  free. Under adaptive routing they may take different outputs and VCs, and
  either ejection port. The models check order only within one input and one
  output.

12.6 Seeded faults
------------------

Each model was run with faults put in on purpose, and the faults were then
taken out. The table below gives the message and the states explored until
it. The first four rows come from the models before the lane change and were
not run again.

============================================  =================================================  =======
Fault                                         Message                                            States
============================================  =================================================  =======
Credit hold of 16 cycles (``link``)           reset credits to a sender in reset                 76
Bubble rule dropped (``link``)                none found                                         383,006
Bubble rule dropped (``ring``)                some packet can move                               918,963
Charge rest not returned (``ring``)           escape credits balance                             627
Rest not returned after a pass (``ring``)     escape credits balance                             627
Head read before started (``alloc``)          flit read before it was written                    722
Started bit not masked by the pulse           bypassed head written into a chunk in use          90
Bypass granted two cycles running             bypass held pending behind a stream                144
Output idle with a banked packet              bypass granted to an output with a banked packet   2,506
Spare of a bypassed head taken                credits balance                                    41
Marked free into the free map                 chunk awaiting a link returned to the free map     25,004
Link to itself written into the table         links stay within one packet                       14,009
No pass credit (``alloc-drain``)              buffer drains                                      563,608
============================================  =================================================  =======

The rows without a model name were run on ``alloc``. The rows of ``alloc``
and ``alloc-drain`` come from the models with pauses and the list of four.
The bubble rule dropped
from the link model was run again on the charge of four and gave the same
count. The ``escape`` run checks that the bubble rule holds a packet back,
which the model with the rule dropped could not show.

12.7 Testbench cases
--------------------

Each counterexample and each seeded fault of the lane change gives a
testbench case. They are listed below with their ports, packets and timing.
Every case checks the data, the order within each input and output, and the
credits returned on each input and VC.

=========================  ===============================================================
Case                       Ports, packets and timing
=========================  ===============================================================
Rest after a pass          Packets of 1, 2, 3 and 4 chunks arrive on ``xm_in`` VC 2 with
                           two hops to go in +X, each while ``xp_out`` is idle, so that
                           each takes the bypass. ``xm_in_credit`` must return one credit
                           with each chunk and four minus the length with the last, and
                           the partner's balance must be back at eight before the next.
Masked started bit         A head reaches the bus of input i in each of the eight phases
                           for an idle output and takes the bypass. The next packet of
                           that input follows back to back to a busy output, is banked
                           into the kept spare and must leave intact.
Two heads, one output      Heads on two inputs for one idle output, in one cycle and one
                           and two cycles apart. The first is bypassed, the other banked,
                           and it must leave after the first without overlap.
Bypass after banked        An output streams a banked packet of input A. A head of input
                           B for it arrives from four cycles before to four cycles after
                           the banked packet's last flit at the output.
Marked free                The messaging unit on ``mu0_in`` holds back chunk 1 of a
                           2-chunk packet until the credit of chunk 0 is back, to an
                           output busy with another input, once with its pool spent so
                           that the successor is written into the marked chunk itself,
                           and once with a spare left, followed by a head that reuses
                           the marked chunk for another output.
Spare list overflow        The last case of the ``lockstep`` run and the pauses of the
                           ``routing`` run (Section 11.1). The simulator's runs also
                           assert that no input adds a spare to a full list.
Frees from two outputs     One input sends 1-chunk packets to two outputs so that both
                           last reads end in one cycle. Both credits must arrive, and
                           the whole reservation must be usable afterwards.
=========================  ===============================================================
