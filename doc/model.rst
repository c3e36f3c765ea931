Protocol models
===============

The flow protocol of "duffel-TSS specification" is checked in two Murphi models with Rumur. The message model exchanges requests, bank operations, answers, link writes and reads, wake-ups and grants between cores, the scoreboard and one bank, in any order that the protocol allows. The pipeline model steps the scoreboard, the launch register and the bank stages one clock edge at a time, with the forwarding, stalls and bypasses that the specification states and no others. Both models are the smallest at which requests collide, and both find the same faults in the specification where they overlap.

``make model`` checks both models as the specification stands. ``make model MODEL_PROPOSED=1`` checks them with the changes proposed under Findings, and ``make model-mutants`` breaks each model on purpose to show that its checks fail. Rumur's C is compiled with ``-O2 -mcx16`` and run with four threads. Scratch files and logs go to ``build/model``.

Message model
-------------

``model/tss_messages.m`` has three cores, two scoreboard entries, three descriptors and one bank with one set of two ways. Cores and descriptors are scalarsets, so that symmetric states are stored once. The flows are ordered A, atomic A and atomic B, and untagged work. Tags A and B map to the same set with different signatures, so ordered A and atomic A share a signature and take two ways of the set, and three flows can fill it.

A core sends SWITCH, RELEASE or GET_WORK, and work-add puts a free descriptor with any flow at the tail of the single group's ready list, linked through the descriptor's link field. The scoreboard admits a request, or a woken core, into an entry, issues each operation when rules 3, 4 and 6 allow it, and takes the answers in the order in which the bank produced them. The bank performs an operation when it is issued, so every interleaving of answers with the rest of the protocol is explored. Link writes, the promotion pass, completion, parking and waking are separate steps. A message that the receiving state does not expect stops the check: an answer for a core without an entry, a join answer without a join, a promote answer without a promote, a link read before its write, a link write to a linked descriptor, a wake-up for a core with nothing in flight, and a grant to a core with a wake-up outstanding.

Pipeline model
--------------

``model/tss_pipeline.m`` has three cores on two request ports (cores 0 and 1 on port 0, core 2 on port 1), two scoreboard entries, and one bank with one set of two ways and the same flows. Each core holds its own descriptor and sends SWITCH only. One rule fires per clock edge, choosing for each port whether one of its idle cores sends a request, and for each pending link write whether the descriptor RAM takes it in that cycle.

.. list-table:: Timing of the pipeline model, in edges
   :header-rows: 1

   * - edge
     - action
   * - 1
     - request register, busy bit set
   * - 2
     - admission into an entry, woken cores first on their port
   * - 3
     - issue select of the oldest ready operation, launch register
   * - B = 4
     - bank input register
   * - B+1
     - RAM read of the set, before any write at this edge
   * - B+2
     - compare and update with the update register (distance one) and the write-back register (distance two), update and response registers
   * - B+3
     - RAM write-back, top response register, the answer acted on and the next operation of the entry launched in the same cycle
   * - B+4
     - link read for a promotion, PROMOTE launched in the same cycle
   * - B+4 or later
     - link write, when the descriptor RAM takes it
   * - completion
     - entry freed when every operation is answered and its link write done, then grant register at the same edge

The flow table is also updated in issue order at the bank input, and every answer of the pipeline must equal the answer in issue order. This checks that forwarding at distances one and two covers every pair of operations on the set.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - message model
     - pipeline model
   * - at most one idle core in an atomic flow, and it is the flow's holder
     - invariant
     - invariant
   * - leaves out of an ordered flow in join order
     - assertion at each holder's leave
     - assertion at each holder's leave
   * - cores leaving one ordered flow join a common next flow in the order in which they left (design review, case S3)
     - assertion at each join
     - assertion at each join
   * - grants of switches out of an ordered flow in join order ("duffel-TSS interface", one ordered flow)
     - assertion at each grant, off with ``GRANT_ORDER_FREE``
     - not checked
   * - requests that do not park before their join join one flow in order of acceptance, except behind a woken request on their port ("duffel-TSS interface", one flow, joins)
     - not checked
     - assertion at each join
   * - exactly one grant per request, and no wake-up without a wait (design review, case S1)
     - the unexpected messages above
     - the unexpected messages above
   * - no lost wake-up and no deadlock
     - Rumur deadlock detection, and the liveness property that from every state all cores can become idle
     - Rumur deadlock detection, and the invariant that from every state the drain distance falls within ``DRAIN_LIMIT`` cycles

Liveness in the message model is Rumur's: from every reachable state a state with every core idle must be reachable. The pipeline model instead simulates a drain from every state, in which cores only leave their flows, each as soon as its port is free, and link writes never wait. The drain distance counts 3 for a request to a flow, 2 for an idle core in a flow and 1 for a request to untagged work, and it must fall within ``DRAIN_LIMIT`` (40) cycles. Drain steps are transitions of the model, so by induction every state drains completely, and no core stays parked once the others stop switching. The least limit that passes is 32 cycles. It is reached when all three cores switch between ordered A and atomic A, which share a signature and run one operation at a time. Rumur's own liveness check took longer than five minutes on this model.

Runs
----

.. list-table:: Runs with four threads
   :header-rows: 1

   * - model
     - changes
     - result
     - states
     - time
     - memory
   * - message
     - none
     - grant to a core with a wake-up outstanding (finding 1)
     - 170,000 to 330,000
     - 2 s
     - 30 MB
   * - pipeline
     - none
     - grant to a core with a wake-up outstanding, in a drain (finding 1)
     - 300 to 3,000
     - 0.1 s
     - 3 MB
   * - message
     - all proposed
     - no error
     - 3,454,371
     - 84 s
     - 324 MB
   * - pipeline
     - all proposed
     - no error
     - 1,616,188
     - 137 s
     - 164 MB
   * - pipeline
     - findings 1 and 2 only
     - no error
     - 2,195,800
     - 172 s
     - 193 MB
   * - pipeline
     - all proposed, ``DRAIN_LIMIT`` 31
     - drain check fails
     - 50,860
     - 3 s
     - 7 MB
   * - message
     - all proposed, with ordered B
     - no error
     - 14,449,904
     - 329 s
     - 1.3 GB
   * - pipeline
     - all proposed, with ordered B
     - stopped unfinished
     - more than 3.6 million
     - 300 s
     -

With four threads the search order varies, so a run that stops at an error stops after a varying number of states. The state counts of the two models are not comparable. A message state has no clock, while a pipeline state holds every register of one edge.

Findings
--------

The specification adopted the changes of findings 1 to 3, and the models now check them by default (``FREED_SKIPS_RETRY``, ``QUEUE_ORDERED_JOINS`` and ``GRANT_ORDER_FREE`` are true). For finding 4 it named the exceptions to acceptance order in the interface instead of adding ``ADMIT_IN_ORDER``, which stays false. Three rules were settled after these runs, as the RTL was built, and are not in the models: a JOIN withheld by rule 6 is issued again instead of parking, a FREED answer that meets an unanswered retry is remembered, and the resume flag is set when the promotion's core is found rather than at the PROMOTE's answer.

Each finding is given with the shortest trace that the model found, breadth first. Traces use the model's cores. The testbench cases use real cores, with cores 0 and 1 on port 0 and core 12 on port 1, and tags A and B that fall into one bank and set with different signatures. A join answered FULL in these cases comes from rule 6, because its JOIN follows an unanswered JOIN of the same signature, so the cases do not depend on the number of ways.

Finding 1: a FREED answer wakes a retry that is already in the scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pipeline trace, in cycles:

#. Core 2 switches from untagged work to ordered A. Its JOIN launches at 3 and allocates a way.
#. At 4 core 0 switches from untagged work to atomic A. Its JOIN launches at 6 with ``in_flag`` 0, because core 2's JOIN of the same signature is issued and unanswered (rule 6). It is answered FULL at 9, core 0 becomes the head of the way queue, and its resume flag is set because it has just become the head.
#. Core 2, granted at 7, switches to untagged work at 8, and its LEAVE launches at 10.
#. Core 0 is admitted again at 11 for its retry, which clears its resume flag.
#. The LEAVE is answered FREED at 13, and the way queue sets the head's resume flag again, although the head's retry is in the scoreboard.
#. The retry JOIN launches at 14 and allocates atomic A. Core 0 is granted at 18 with its resume flag still set.

The message model finds the same sequence. The stale flag wakes the next parked request of core 0 without a promotion. If that request joined a held atomic flow, rule 10 sends it to the grant unit at once, and two cores run in one atomic flow. Until then the flag also holds back new requests under rule 1.

The specification is at fault. Proposed change, in Way queue: "A FREED answer does not retry the head while the head's retry JOIN is in the scoreboard and unanswered, because that JOIN reaches the bank after the LEAVE and finds the freed way." The models call this ``FREED_SKIPS_RETRY``.

Testbench case: cores 0, 1 and 12 hold untagged work. Core 1 switches to ordered A, and one cycle later core 0 switches to atomic A, which counts one FULL_SETS. In the cycle after core 1's grant, core 1 switches to untagged work. Core 12 then switches to atomic B, and after its grant core 0 switches to atomic B. Core 0 must not be granted until core 12 has left atomic B. The case is repeated with core 1's second switch delayed by 0 to 4 cycles.

Finding 2: the way queue does not keep the order of an ordered flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Message trace:

#. Cores 2 and 1 take ordered A work. Core 2 becomes the holder and core 1 a member. Core 0 takes atomic A work, and its JOIN is issued while core 1's JOIN of the same signature is unanswered, so it is answered FULL and core 0 heads the way queue.
#. Core 2 switches to atomic A. Its LEAVE returns core 1's descriptor, and the PROMOTE makes core 1 the holder. Its JOIN is issued with ``in_flag`` 0, because the queue is not empty, and is answered FULL, so core 2 queues behind core 0.
#. Core 0's retry allocates atomic A.
#. Core 1 switches to atomic A. Its LEAVE is answered FREED, and its JOIN, issued with ``in_flag`` 0, hits atomic A and is answered WAIT. Core 1 is now ahead of core 2 in atomic A, although core 2 left ordered A first and still waits in the queue.

The pipeline model finds the same sequence in 33 cycles. This is the case S3 of the design review. The way queue stops other joins from allocating, but a join into a flow that a queued core has meanwhile created still hits it.

The specification is at fault. Proposed change, in Way queue: "While the queue is not empty, the JOIN of a request that leaves an ordered flow is not issued. The request joins the tail of the queue as if its JOIN had been answered FULL." The models call this ``QUEUE_ORDERED_JOINS``. The row "one flow, joins" of the interface then needs the words "except among cores leaving one ordered flow" after "its order against others is free".

Testbench case: core 0 and then core 1 switch to ordered A, so that core 0 holds it and core 1 is a member, and core 12 switches to atomic A one cycle after core 1, so that its join is answered FULL. In the cycle after its grant, core 0 switches to atomic A, and core 1 switches to atomic A after core 0. Atomic A must pass from core 12 to core 0 and then to core 1, and core 0 must be granted before core 1. The case is repeated with each switch delayed by 0 to 4 cycles.

Finding 3: switches out of an ordered flow are not granted in join order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Message trace: core 2 holds ordered A and core 1 is a member. Core 2 switches to atomic B, its LEAVE returns core 1, and the PROMOTE makes core 1 the holder. Core 1 then switches to untagged work, its LEAVE is answered FREED, and core 1 is granted before core 2's JOIN of atomic B has issued.

The interface is at fault, since a switch is granted only once its next join is done. Proposed change, in "duffel-TSS interface", row "one ordered flow": "Every member runs, and members leave the flow in the order in which they joined it. A switch out of the flow is granted once its next join is done, so the grants can come in another order." The message model calls this ``GRANT_ORDER_FREE``.

Testbench case: core 12 holds atomic B. Core 0 and then core 1 switch to ordered A. Core 0 switches to atomic B, and core 1 then switches to untagged work. Core 1 is granted at once and core 0 only after core 12 leaves atomic B, and the testbench must accept that order.

Finding 4: admission order differs from acceptance order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pipeline trace: core 0 switches to ordered A and core 1 to atomic A. Core 1's JOIN follows core 0's unanswered JOIN of the same signature, is answered FULL at 7 and makes core 1 the queue head. At 8 core 0 (port 0) switches from ordered A back to ordered A and core 2 (port 1) switches to ordered A, both accepted at one edge. At 9 core 1's retry takes port 0's admission slot and core 2 is admitted, so core 2 joins ordered A behind core 0, and core 0 rejoins behind core 2.

The interface now names this case: requests join in the order of admission, which is acceptance order except behind a woken request on their port. The pipeline model checks that statement and finds no other case at its size. A full scoreboard gives one, which the model cannot reach with three cores. When two new requests on different ports both wait for an entry, rule 1 admits them by port, so a request on port 0 that was accepted later is admitted first, and with one free entry the specification does not say which port wins.

Proposed change, in rule 1: "New requests are admitted in order of acceptance, with requests accepted at one edge in port order, and a request waits while an earlier one has not been admitted." The pipeline model calls this ``ADMIT_IN_ORDER`` and then checks acceptance order with no exception. The other way out is to add the full scoreboard to the interface's exception, and the testbench then leaves that order free.

Testbench case: the scoreboard is filled with switches that serialize on one signature, for example SB_DEPTH cores leaving flows of tags that share a signature. While it is full, core 36 (port 3) switches from untagged work to ordered C, and one cycle later core 0 (port 0) does the same. Under rule 1 as proposed, core 36 would hold ordered C with core 0 as its member. The interface instead leaves this order free while the scoreboard is full, so the bench accepts either core as the holder, and the case checks only that both are granted and that the flow is left in join order.

Decisions
---------

The specification leaves these points open, and the models take the following choices. The first three belong in rule 10.

.. list-table::
   :header-rows: 1

   * - point
     - choice in the models
   * - when the waiting flag is cleared
     - when a PROMOTE sets the resume flag. A flag left set would wake a later request of the same core.
   * - when a PROMOTE sets the resume flag
     - when the PROMOTE is answered, so that a woken holder is granted only after the flow entry names it
   * - when the resume flag of a core woken in a WAIT is cleared
     - when its request goes to the grant unit, since it is never admitted again
   * - rule 4, first sentence
     - read as the scope of the two sentences that follow it, which give the conditions
   * - rule 6, a JOIN that may not allocate
     - issued with ``in_flag`` 0, not held back
   * - the retry of the way queue's head
     - always issued with ``in_flag`` 1, also behind an unanswered JOIN of its signature
   * - an entry with a PROMOTE and a JOIN ready
     - PROMOTE first (pipeline)
   * - several woken cores on one port
     - lowest core first (pipeline)
   * - order of issue among ready operations
     - free (message), oldest entry first (pipeline)
   * - NO_MATCH answers
     - never expected, since no entry is corrupted

What the models leave out
-------------------------

Both models have one bank, one set, two ways and three cores. Different banks can answer the LEAVE and the JOIN of one switch out of order, and that is not covered. Full sets are reached with three flows in two ways, or through rule 6, but not with four ways. Ordered B (``ORDERED_TAG_B``) is left out of ``make model`` because it takes both models past five minutes (see Runs), so in the pipeline model two ordered flows with different signatures never meet. Parity errors and injection, NO_MATCH, busy and malformed drops, the register ring, resets, the context RAM and work-add visibility delays are not modelled.

The message model has one group and selects work at once. It issues ready operations in any order, which includes the oldest-first order of rule 5.

The pipeline model has no GET_WORK, RELEASE or work-add, and each core holds its own descriptor, so the descriptor lifecycle is left to the message model. A switch from untagged work to untagged work, which has no operation, is not sent. Grants leave lowest core first, one on each grant port. Link reads are never delayed, and each link write may wait any number of cycles. The drain check shows that every state can drain, not that every request is granted while other cores keep switching.

Mutants
-------

``make model-mutants`` checks each model with all proposed changes and one of the edits listed in ``model/mutants``, and expects the stated failure.

.. list-table::
   :header-rows: 1

   * - model
     - edit
     - failure
   * - pipeline
     - no forwarding from the write-back register
     - pipelined answer differs from the answer in issue order
   * - pipeline
     - no forwarding from the update register
     - pipelined answer differs from the answer in issue order
   * - pipeline
     - a LEAVE does not wait for link writes (rule 4)
     - link read before its write
   * - pipeline
     - a PROMOTE wakes nobody
     - drain check fails
   * - pipeline
     - a JOIN out of an ordered flow does not wait for the LEAVE (rule 3)
     - answer for a core that has no entry
   * - message
     - a PROMOTE wakes nobody
     - deadlock
   * - message
     - a join that hits an atomic flow runs as a member
     - only the holder runs in an atomic flow
   * - message
     - a LEAVE does not wait for link writes (rule 4)
     - link read before its write
   * - message
     - any member may leave an ordered flow
     - leave out of an ordered flow out of join order
   * - message
     - a FREED answer does not retry the queue head, without deadlock detection
     - liveness property violated
