.. ============================================================================
.. protocol_models.rst : Murphi models of the link and allocation protocols
.. ============================================================================

Three Murphi models in ``protocol/`` check the link protocol, one escape ring
and the allocation pipeline. ``make model`` runs them with Rumur outside CI,
and a model that runs past five minutes counts as failed. It also runs the
escape ring under the first bubble rule, which must end in deadlock.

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

A constant selects the rule. The rule in force charges every packet four
credits and needs eight to enter and four to continue. The first rule charged
a packet its own length and needed its length plus four to enter. ``make
model`` writes the first-rule variant from the same source with ``sed``, on a
ring of eight nodes, and starts it from the failing case of DR-24. A packet has
just entered node 3 and left four chunks free, node 2 holds packets of 1, 4
and 3 chunks, node 1 and every other node are full, and every packet goes on
in +X. The target ``model-ring-old`` passes only when Rumur reports that no
packet can move.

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

``alloc.m`` runs the buffer controller one clock cycle per step for two
inputs, two outputs and five chunks. Input 0 reserves 3 chunks and input 1
reserves 2. Its tables are the free map with the next free index registered one
cycle ahead, up to two spares per input, the chunk links and owners, the
started bits, the departure queues and the credit queues. Each cycle makes one
round-robin grant from the registered requests, returns at most one credit per
input, and lets each output read one flit. A chunk lasts as many cycles as
there are inputs (two), so one grant per cycle is exactly enough, as with eight
inputs and eight flits. Packets are 1 or 2 chunks long, and a sender takes one
credit per chunk.

It checks that every chunk is in exactly one place (the map, a spare list or
the data of its owner), that spares stay within the reservation that the sender
may still use, that credits balance, that links never cross inputs, that no
flit is read before it is written, that chunks and packets of one input reach
an output in order, and that the buffer can always drain.

Its outputs keep a chunk until they start the next chunk of the packet, which
is the rule of the first cut (Section 12.5). It leaves out the VCs, the bank
lanes and the read slots. Two outputs that want
chunks of one input take turns for whole chunks, and the lower output wins.
Outputs never lack downstream credit, and the switch allocator grants as flit 0
arrives. Input 1 sends to output 0 only, which keeps the run under five minutes.
Chunk numbers form a symmetric type, so any free chunk can stand in for the
lowest one.

12.4 Results
------------

The table below gives the last run of ``make model`` with two threads.

============  ===========  ===========  =======  ===================================
Model         States       Rules fired  Seconds  Result
============  ===========  ===========  =======  ===================================
``link``      376,030      1,264,234    35       no error
``alloc``     196,332      488,316      36       no error
``ring``      1,794,001    8,048,184    143      no error
``ring-old``  2            2            0        no packet can move, as expected
============  ===========  ===========  =======  ===================================

The trace of ``ring-old`` has two steps. Node 2 sends its 1-chunk packet to
node 3, which leaves node 3 with three free chunks, and the freed chunk gives
node 2 one. The next heads at nodes 2 and 1 each need four, and every other
node sees none free.

12.5 Findings and decisions
---------------------------

The link model found no fault. The escape ring model shows the deadlock of
DR-24 under the first rule and finds none under the rule in force. The
allocation model found one in the pipeline
as first written. An output freed each chunk as it read the last flit and then
followed the chunk's link. When a sender waited for credit after the head of a
2-chunk packet, the head was still its input's last chunk and had no link yet,
so freeing it lost the rest of the packet. The model's fix is that an output
keeps a chunk until it starts the next chunk of the packet, or until the packet
ends.

The RTL later left that fix. With per-chunk injection a held chunk can be the
one whose credit the messaging unit needs to send the next chunk, and the
testbench deadlocked on it (DR-20). The model could not show this, because its
outputs never lack credit and a packet never waits for an output while its
input's credits are spent. The RTL therefore frees every chunk after its last
read and sends a chunk freed before its link back to its owner as a marked
spare (Section 4.5). The model has not been brought up to this rule, so the
marked free is covered by the testbench alone.

The decisions taken in writing the models are listed below.

* The ring has four routers, because on a ring of three every minimal route is
  one hop and no escape packet ever continues around the ring.
* Release steps are 16 cycles, so the skew is one step and the hold two.
* The allocation model puts one wire stage between the grant and the bank
  write, so that only the started bit keeps the head read behind its write.
* In the allocation model a freed chunk kept as a spare is linked behind its
  input's last chunk in the cycle that frees it. The RTL writes no link at a
  free, because its links are written when a chunk starts.
* The order of packets within one flow, from one source to one destination, is
  free. Under adaptive routing they may take different outputs and VCs, and
  either ejection port. The models check order only within one input and one
  output.

12.6 Seeded faults
------------------

Each model was run with faults put in on purpose, and the faults were then
taken out. The table below gives the message, the states explored until it,
and the testbench run that covers the same case.

====================================  ==================================  =======  ====================
Fault                                 Message                             States   Testbench run
====================================  ==================================  =======  ====================
Credit hold of 16 cycles (``link``)   reset credits to a sender in reset  76       ``core_reset``
Bubble rule dropped (``link``)        none found                          383,006  ``escape``
Bubble rule dropped (``ring``)        some packet can move                918,963  ``escape``
Charge rest not returned (``ring``)   escape credits balance              627      ``escape``
Head read before started (``alloc``)  flit read before it was written     45       ``latency``
One spare per input (``alloc``)       flit 0 arrived with no spare chunk  107      ``lockstep``
Chunk freed before link (``alloc``)   next chunk unlinked at free         87,212   ``routing``
====================================  ==================================  =======  ====================

The ``ring`` rows were run on the rule in force. The row of the link model's
bubble rule was run again on the charge of four and gave the same count.
The last row is the fault of Section 12.5, put back into the final model. In
the RTL the same case takes the marked free of Section 4.5. The ``routing`` run
reaches it, because its senders leave gaps between chunks and its messaging
units wait for credit inside packets while outputs are stalled. The ``escape``
run checks that the bubble rule holds a packet back, which the model with the
rule dropped could not show.
