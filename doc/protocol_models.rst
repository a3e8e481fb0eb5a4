.. ============================================================================
.. protocol_models.rst : Murphi models of the link and allocation protocols
.. ============================================================================

Two Murphi models in ``protocol/`` check the link protocol and the allocation
pipeline. ``make model`` runs them with Rumur outside CI, and a model that runs
past five minutes counts as failed.

11.1 Link model
---------------

``link.m`` holds a ring of four routers joined by their plus links, each with
its messaging unit. Every input keeps three link VCs sized by the default
reservations (4, 8 and 8 chunks) and an injection pool of 4 chunks. Packets are
1 or 4 chunks long and take one of three routes: one hop, two hops, or two hops
to an intermediate node and one more after the swap. The allocator offers the
adaptive VC first and otherwise the escape VC of the packet's phase under the
bubble rule. Injection takes one credit per chunk. The model starts with every
link in reset. Routers and messaging units are released up to 16 cycles apart,
each router holds its credits for 32 cycles and then returns its
reservations. A credit that reaches a sender in reset, or a flit sent to a
closed port, is an error.

It checks that the credits of every link and pool balance with the chunks
held, that no buffer holds more than its reservation, that every packet ejects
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

With three packets the ring cannot fill, so the model cannot show a deadlock of
the escape ring. The bubble rule rests on the argument under flow control and
on the ``routing`` and ``random`` runs.

11.2 Allocation model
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

It leaves out the VCs, the bank lanes and the read phase. Two outputs that want
chunks of one input take turns for whole chunks, and the lower output wins.
Outputs never lack downstream credit, and the switch allocator grants as flit 0
arrives. Input 1 sends to output 0 only, which keeps the run under five minutes.
Chunk numbers form a symmetric type, so any free chunk can stand in for the
lowest one.

11.3 Results
------------

The table below gives the last run of ``make model`` with two threads.

===========  ===========  ===========  =======  ========
Model        States       Rules fired  Seconds  Result
===========  ===========  ===========  =======  ========
``link``     377,774      1,268,234    36       no error
``alloc``    196,332      488,316      42       no error
===========  ===========  ===========  =======  ========

11.4 Findings and decisions
---------------------------

The link model found no fault. The allocation model found one in the pipeline
as first written. An
output freed each chunk as it read the last flit and then followed the chunk's
link. When a sender waited for credit after the head of a 2-chunk packet, the
head was still its input's last chunk and had no link yet, so freeing it lost
the rest of the packet. The fix is that an output keeps a chunk until it
starts the next chunk of the packet, or until the packet ends, and frees it
then. The credit is delayed only while the next chunk is missing.

The decisions taken in writing the models are listed below.

* The ring has four routers, because on a ring of three every minimal route is
  one hop and no escape packet ever continues around the ring.
* Release steps are 16 cycles, so the skew is one step and the hold two.
* The allocation model puts one wire stage between the grant and the bank
  write, so that only the started bit keeps the head read behind its write.
* A freed chunk kept as a spare is linked behind its input's last chunk in the
  cycle that frees it, which is a link write outside the one that the
  allocator makes.
* Order between packets of one source and destination is free, because they
  may take different VCs and either ejection port. The models check order only
  within one input and one output.

11.5 Seeded faults
------------------

Each model was run with faults put in on purpose, and the faults were then
taken out. The table below gives the message, the states explored until it,
and the testbench run that covers the same case.

====================================  ==================================  =======  ==============
Fault                                 Message                             States   Testbench run
====================================  ==================================  =======  ==============
Credit hold of 16 cycles (``link``)   reset credits to a sender in reset  76       ``reset_core``
Bubble rule dropped (``link``)        none found                          383,006  ``routing``
Head read before started (``alloc``)  flit read before it was written     45       ``latency``
One spare per input (``alloc``)       flit 0 arrived with no spare chunk  107      ``instep``
Chunk freed before link (``alloc``)   next chunk unlinked at free         87,212   ``workload``
====================================  ==================================  =======  ==============

The last row is the fault of 11.4, put back into the final model. The
``workload`` run covers it because its 4-chunk packets on both injection ports
meet 4-chunk pools, so the messaging unit waits for credit inside a packet.
