duffel-TSS specification
========================

duffel-TSS is the tag-switch scheduler of the 48-core DPU. Cores hold packet work under a 32-bit flow tag whose type is ordered, atomic or untagged. A core asks the scheduler to move its work to another flow (a switch), to take new work, or to drop its work, and the scheduler answers each request with one grant once the flow rules allow it. The design is one top level, ``tss_top``, that holds four copies of one hardened partition, ``tss_bank``. It is built in ASAP7 and runs at 900 MHz.

This document is the specification. It follows the plan "duffel-TSS architecture" and the findings of "duffel-TSS design review", and it settles every rule that they leave open. What is seen at the ports and registers is tabulated in the interface document "duffel-TSS interface".

Flows and work
--------------

Work is held in descriptors, 512 in all. A descriptor holds a flow tag and type, a group, a 15-bit work handle and a link. Work enters through the work-add port into the ready list of its group (16 groups). A core takes work with GET_WORK, moves it between flows with SWITCH and drops it with RELEASE.

A flow is identified by its tag and its type together, so that ordered tag T and atomic tag T are two different flows. Untagged work has no flow. A flow entry names its holder core and a waiter list of descriptors in arrival order, linked through each descriptor's link. The holder is not in the list.

- An atomic flow runs only its holder. A core that joins a held atomic flow waits in the list until it is promoted to holder.
- An ordered flow runs its holder and all its waiters at once, but they leave the flow in list order. A core that wants to leave an ordered flow waits until it is the holder, which is then always the oldest member.

A descriptor is in at most one list at any time: its group's ready list while it waits for a core, or a flow's waiter list while its core waits or runs behind the holder. At most 48 flows are live, one for each core.

Requests
--------

.. list-table::
   :header-rows: 1

   * - opcode
     - from a core that holds no work
     - from a core that holds work
   * - SWITCH (1)
     - granted at once with status NO_HELD
     - leaves the old flow and joins the new one; granted once both are done (see below)
   * - GET_WORK (2)
     - takes the oldest descriptor of the lowest-numbered group in the core's group mask that has work, and joins its flow as for a switch; granted NO_WORK at once if every such group is empty
     - first releases the held work exactly as RELEASE does, including freeing the descriptor, and selects new work only after that leave has completed
   * - RELEASE (3)
     - granted at once with status NO_HELD
     - leaves the flow and frees the descriptor; granted once the leave is done

Granted at once means that the request needs no bank operation. One answered NO_HELD still waits behind the earlier requests and wake-ups of its port, and a GET_WORK answered NO_WORK waits in the work selection, behind earlier GET_WORK requests and for the context RAM. Both then wait in the grant unit.

A switch is complete when the core has left its old flow and joined the new one:

- Leaving an atomic or untagged flow is immediate, because the core is its holder or has no flow.
- Leaving an ordered flow requires the core to be its holder. A member that is not the holder waits until it is promoted.
- Joining an ordered flow is immediate: the core becomes holder of a new flow or is appended to the waiter list and runs.
- Joining an atomic flow requires the core to become the holder. A core that joins a held atomic flow waits until it is promoted.
- Joining untagged work needs nothing.

The join of a switch out of an ordered flow issues only after the leave has completed, promotion included, so that the order of an ordered flow carries into the next flow. Out of an atomic flow the leave and the join overlap, but the leave always issues first. A switch to the flow that the core already holds leaves the flow and joins it again at the tail, so that waiting cores go first.

Every request that is acted on produces exactly one grant. A request is dropped, without a grant, in two cases, and each is counted on the register ring:

- busy: the core already has a request that has been accepted and not yet granted (counter BUSY_DROPS);
- malformed: opcode 0, a core number of 48 or more, a core that the port does not serve (core c is served by port c / 12), a type of 3 on a SWITCH, or a reserved bit set (counter MALFORMED_DROPS).

Work-add
--------

The work-add port allocates a free descriptor, writes the tag, type, group and handle into it and appends it to the tail of its group's ready list. ``add_ready`` is low while no descriptor is free, during reset and initialization, and for single cycles while the add path is busy. A word with type 3 or a reserved bit set is accepted and dropped, and counted in ADD_DROPS. Added work is visible to a GET_WORK whose group selection starts 8 cycles or more after the add was accepted. For a GET_WORK that meets an add to one of its groups closer than that, the order is free: the GET_WORK may take the new work or answer NO_WORK.

Within one group, descriptors are taken in the order in which they were added. GET_WORK requests are served one at a time in order of arrival at the work selection, which for requests accepted in one cycle is port order.

Grants
------

Grants leave on four valid-only ports, grant port c / 12 for core c. The scheduler sends at most two grants in a cycle, one on each of two ports. A pending grant waits in ``tss_grant``, which holds at most one for each core and picks up to two of them each cycle in round-robin order of cores. A core's busy bit is cleared when its grant leaves. A request accepted at the edge that raises the core's grant is dropped as busy. One accepted at a later edge is acted on.

.. list-table:: Grant fields by outcome
   :header-rows: 1

   * - outcome
     - type and tag[7:0]
     - descriptor
     - handle and group
   * - SWITCH granted
     - the new flow
     - the held descriptor
     - zero
   * - GET_WORK granted
     - the new work's flow
     - the new descriptor
     - the new work's
   * - RELEASE granted
     - untagged (2), zero
     - the freed descriptor
     - zero
   * - NO_HELD, NO_WORK
     - zero
     - zero
     - zero

Untagged work is reported with type untagged (2) and the tag[7:0] that it carries, which for a switch is the request's. Status is OK (0), NO_WORK (1), NO_HELD (2) or PARITY (3). PARITY replaces OK when any read made for the request found a parity error.

Throughput and latency
----------------------

The scheduler accepts one request on each port in every cycle while ``req{q}_ready`` is high. An uncontended switch is granted at most 13 cycles after it is accepted, counting the accepting clock edge as cycle 0 and the edge that raises ``grant{q}_valid`` as the last. Uncontended means that its flows have no other member, that its banks and descriptor RAMs serve nothing else and that the scoreboard is otherwise empty. With nothing else in flight, and counted in the same way, a NO_HELD grant rises 2 cycles after its request is accepted, and the NO_WORK grant of a GET_WORK from a core without work 6 cycles after (bench run ``test=latency``, every core).

The uniform-hash workload has all 48 cores send a SWITCH to a uniformly random atomic tag as soon as the grant of their previous one arrives, from a start in which every core holds work in an atomic flow of its own. The scheduler must complete at least 1.5 switches per cycle on it, averaged over 4,000 cycles after 500 cycles of warm-up.

Flow hash
---------

Each tag maps to one bank and one set of that bank's flow table. The type does not enter the hash, so ordered T and atomic T share a set and take two of its ways.

::

   x    = tag[31:16] ^ tag[15:0]
   y    = x[8:0] ^ {2'b00, x[15:9]}
   bank = y[1:0]
   set  = y[8:2]

The scoreboard compares 16-bit flow signatures, ``{bank, set, tag[31:25]}``, in place of whole flows. Two flows with one signature are treated as one, which can delay an operation but never lets a true hazard pass.

Microarchitecture
-----------------

Top units
~~~~~~~~~

``tss_req_in`` (one for each port) registers the request, checks it and looks up the core's busy bit. ``tss_add_in`` registers the work-add word and checks it. ``tss_hash`` computes bank, set and signature. ``tss_scoreboard`` holds the in-flight requests, checks hazards and issues bank operations. ``tss_core_state`` holds for each core, in flops, the busy bit, the held descriptor and its valid bit, the current tag and type, the waiting and resume flags, and the request that is parked, with the new tag and type that it is waiting to join. ``tss_core_ctx`` wraps the context RAM. ``tss_desc`` holds the descriptor RAMs, the free list, the group ready lists, the link writes and reads and the work selection for GET_WORK. ``tss_grant`` holds the pending grants. ``tss_ring`` and ``tss_ring_node`` serve the register ring. ``tss_reset`` synchronizes and distributes both resets and runs the initialization sweeps.

The new tag and type of a parked request are kept in ``tss_core_state`` instead of its descriptor. Since the design review moved the current tag and type into flops, the pending pair costs about as many flops again but saves a descriptor read on every wake-up.

Bank operations
~~~~~~~~~~~~~~~

The scoreboard sends each bank at most one operation a cycle, and the bank answers each operation exactly once, with no back-pressure. The answer leaves the bank's output register at the second edge after its input register took the operation, so it reaches the top's response register four edges after the launch.

.. list-table::
   :header-rows: 1

   * - operation
     - inputs used
     - answers (``out_status[1:0]``)
   * - JOIN (0)
     - set, tag, type, core, descriptor, ``in_flag`` = a new entry may be allocated
     - HOLDER (0): a new entry was allocated with the core as holder. MEMBER (1): appended to an ordered flow. WAIT (2): appended to a held atomic flow. FULL (3): no matching entry, and no free way or allocation not allowed.
   * - LEAVE (1)
     - set, tag, type, core
     - FREED (0): the holder left an empty list and the entry was freed. PROMOTE (1): the holder was cleared and the list head is returned. NOT_HOLDER (2): an ordered flow whose holder is another core. NO_MATCH (3): no such entry, or an atomic flow that the core does not hold.
   * - PROMOTE (2)
     - set, tag, type, core = new holder, descriptor = new head, ``in_flag`` = the list continues
     - DONE (0), or NO_MATCH (3)

On an append, ``out_flag`` is 1 when the list was not empty, and ``out_desc`` is then the previous tail, whose link the top must set to the new descriptor. On PROMOTE, ``out_desc`` is the head and ``out_flag`` is 1 when the head is also the tail. ``out_status[2]`` reports that a way of the set failed its parity check. ``out_id`` returns ``in_id``.

A promotion takes two passes. The LEAVE answers PROMOTE with the head h. The top reads h's link in the descriptor RAMs, in a cycle in which the work selection picks no work (a wait of one cycle at most), finds the core whose held descriptor is h in ``tss_core_state``, and issues PROMOTE with that core as holder and the link as new head, or with ``in_flag`` low when h was the last waiter. The flow is locked from the LEAVE to the answer of the PROMOTE. A NO_MATCH answer is handled as FREED. It can only follow a corrupted entry.

Bank pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - B
     - input register (edge 4 of the reference schedule)
   * - B+1
     - RAM read of the set in all four ways
   * - B+2
     - compare, parity check, forwarding, update and response register
   * - B+3
     - write-back of one way, and the top's response register

A hit is a valid way whose tag and type equal the operation's. A join that hits an atomic flow is answered WAIT and one that hits an ordered flow MEMBER. A join that finds no hit allocates the lowest-numbered invalid way when ``in_flag`` is 1. A LEAVE answered FREED clears only the valid bit of the way. An operation on the set that the previous operation updated takes that way from the update register, and one two cycles behind takes it from the write-back register, since the RAM read does not see a write made at the same edge. Every operation writes back its updated way, or nothing when it changes nothing (FULL, NOT_HOLDER, NO_MATCH).

Scoreboard
~~~~~~~~~~

The scoreboard has ``SB_DEPTH`` entries (see Sizing). Each holds one request and its flows, and ages are kept in order of admission, with requests admitted in one cycle ordered by port.

1. Admission. Each cycle the scoreboard takes at most one request for each port, in order of acceptance within a port. The entries are shared out among the ports, entry e serving port e mod 4, and the rule on resume flags below holds for each port and its own cores. A request that needs no bank operation completes without an entry. A core whose resume flag is set takes its port's slot ahead of a new request. A new request is admitted only while free entries outnumber set resume flags, counting those admitted in the same cycle, so that a wake-up always finds an entry. ``req{q}_ready`` falls early enough that no accepted request is lost.
2. Operations. A request's operations are LEAVE of its old flow, PROMOTE of the old flow when the leave returns a head, and JOIN of its new flow. A request on untagged work has no LEAVE, and one to untagged work no JOIN.
3. Order within a request. The LEAVE issues first. Out of an ordered flow, or into a flow with the same signature, the JOIN issues only after the LEAVE has completed, PROMOTE included. Out of an atomic flow it issues in any later cycle.
4. Hazards between requests. An operation on signature S waits for every older entry that has S as its old or new flow. A JOIN waits until every older JOIN on S has issued, and until every older LEAVE and PROMOTE on S has been answered. A LEAVE waits until every older operation on S has been answered and the link write of every older JOIN on S is done.
The hazard rows of rule 4 are written when an entry is admitted, from compares of the new request's signatures against every entry. The entries fall into four groups of five, and each request port keeps a copy of its queue's valid bits and selects its candidate's fields once for each group, so that the compares of one group never wait on a net that spans the scoreboard. The core state keeps each core's current signature in flops beside its current tag, hashed on the way in, so that the compares start from a register and not from a hash of the stored tag.

5. Issue. Each bank takes the ready operation of the oldest entry. A ready operation that loses its bank is replayed in the next cycle and counted in BANK_CONFLICTS.
6. Allocation. A JOIN is issued with ``in_flag`` = 1 only while the way queue is empty and no older JOIN on the same signature is issued and unanswered. The retry of the way queue's head always allocates.
7. Link writes. A JOIN answered with ``out_flag`` = 1 writes the new descriptor into the previous tail's link. A LEAVE of that flow waits for it (rule 4).
8. Completion. An entry is freed once every operation it issued has been answered and its link writes are done. The request then either goes to the grant unit or parks.
9. Parking. A request answered WAIT waits to be promoted to holder of its new flow. A request answered NOT_HOLDER waits to be promoted in its old flow. A request answered FULL waits in the way queue. A parked request keeps its busy bit and holds no entry.
10. Waking. A core's waiting flag is set when any of its operations is answered WAIT or NOT_HOLDER. A PROMOTE that names a core whose waiting flag is set also sets its resume flag, whether or not that request has parked yet. A core whose join made it the holder needs no further operation, so its request goes to the grant unit once it has parked and its flag is set. A core that waited as NOT_HOLDER is admitted again, with its resume flag, once it has parked, and issues its LEAVE again as holder and then its JOIN. The resume flag is set when the promotion's core has been found, which also clears the waiting flag. The PROMOTE is then bound to issue, and later operations on the flow still wait for its answer (rule 4), so an early grant cannot let another core into the flow. It is cleared when the request is admitted again, or when it goes to the grant unit.

Way queue
~~~~~~~~~

A join whose set is full joins the way queue, a first-in first-out queue of cores, and its entry is freed as for any completed operation (rule 8). Cores enter the queue in the order in which their joins were answered FULL, whatever order their entries complete in. The entries answered FULL in one cycle, at most one for each bank, are marked at the next edge and their cores are written in age order a cycle later. While the queue is not empty or an entry is marked, no other join may allocate (rule 6), so a later join that needs a new flow queues too, even if a way has become free. The JOIN of a request that leaves an ordered flow is not issued at all while the queue is not empty. The request goes to the tail of the queue as if it had been answered FULL, because its flow may be created meanwhile by a queued core ahead of it, which it would otherwise pass. At most one such request, the oldest, goes to the tail in a cycle, and none while every bank is answering a JOIN. Together these keep the order of switches out of one ordered flow.

The head of the queue is retried through the resume flag when its bank answers a LEAVE with FREED, and when it has just become the head. A FREED answer does not retry the head while the head's retry is in the scoreboard and unanswered, since a second wake-up would outlive the request. It is remembered instead, and the head retries once more if that retry is answered FULL. The retry always allocates, even behind an unanswered JOIN of its own signature. A retry that is answered FULL again stays at the head. The queue learns the outcome of a retry through a register, one cycle after the retry's completion, so it moves to the next head, or retries a head answered FULL again on a remembered FREED, one cycle later than the completion itself would allow. The uniform-hash workload keeps its rate with this stall (1.688 switches per cycle).

A JOIN that was answered FULL only because rule 6 withheld allocation behind an unanswered older JOIN of its signature, while the way queue was empty, does not park. It is issued again once that older JOIN has been answered, with allocation allowed if the queue is still empty. Without that, one chance signature match would send every later new flow through the way queue. Such answers still count in FULL_SETS.

Work-add path
~~~~~~~~~~~~~

An accepted word waits in one of two port registers of ``tss_add_in``. While it is at the head, its group's tail and list-valid flag are read into the add stage of ``tss_desc``. An add of the same group that appends in that cycle is not in the list yet, so its descriptor is taken as the tail instead. In the next cycle, the add cycle, the word takes the candidate descriptor of a RAM other than the tail's, writes its payload there and its number into the tail's link, and becomes the group's tail. Each RAM keeps one free row as its candidate, found a cycle ahead, and the row leaves the free map when it becomes the candidate, so the search never meets it again. When only the tail's RAM has a candidate, the payload is written in the add cycle and the link in the cycle after, and the stage takes no word in between. A link is written only when a descriptor is appended to a non-empty list (a ready list or a waiter list), into the previous tail's link.

An added descriptor is in its ready list from the second edge after the word was accepted, or the third when its link takes a second cycle. Two words ahead of it that each take two cycles delay it by three edges more, so added work is in its list six edges after acceptance at the latest, within the 8 cycles of Work-add.

``add_ready`` is registered. It counts as taken every free descriptor that a word in the port registers or the add stage will use, so it falls when the next word would find none. It also falls when both port registers would be full, which lasts one cycle at a time because the add stage takes a word at least every second cycle.

Work selection
~~~~~~~~~~~~~~

GET_WORK from a core without work goes straight to the work selection, which serves one core at a time in the cycles below. The core then holds the descriptor, and joins its flow through the scoreboard as a resumed request. Untagged work is granted at once. GET_WORK from a core with work is admitted to the scoreboard as a RELEASE, and goes to the work selection once the release is complete.

.. list-table::
   :header-rows: 1

   * - cycle
     - work selection
   * - 1
     - context RAM read of the core's word
   * - 2
     - choice of the lowest-numbered non-empty group in the mask
   * - 3
     - the chosen group's head taken from registers as the core's held descriptor, descriptor RAM read
   * - 4
     - descriptor word from the RAM, the group's head moved to its link
   * - 5
     - the word's fields and parity check, registered, to ``tss_core_state`` and ``tss_grant``

The next selection can start in cycle 3, so its group choice can meet the head move of cycle 4. The held descriptor is written back to the context RAM as the context RAM section describes.

Context RAM
~~~~~~~~~~~

The context RAM has one word for each of 64 cores, 48 of them used. Each word holds the group mask with its parity and the held descriptor with its valid bit and parity. Every update reads the word and writes it back with only the writer's own field and that field's parity changed. A group-mask update from the ring writes in the cycle after its read, with no other access between them. The work selection keeps the mask field that it read in a write register, takes the held descriptor from the flops of ``tss_core_state`` once they hold the pick, and writes the word in the first cycle after that which no selection reads, three or four cycles after the read. This keeps the group pick off the RAM's write data. Only another core's selection read can come between that read and write, and a ring access waits until the write is done. Group-mask writes from the ring therefore never overwrite a held descriptor, and work selection never overwrites a mask. The RAM is single-ported, so GET_WORK runs at most every second cycle. The held-descriptor field is written by the work selection only, so after a RELEASE it still names the descriptor just freed, and only the flops of ``tss_core_state`` say whether a core holds work.

Parity
~~~~~~

Flow entries, descriptor payloads, descriptor links and both context fields carry even parity. Parity is checked on every read that is used. An error changes nothing in what the scheduler does with the data: it is counted in PARITY_ERRORS, sets the sticky PARITY bit of STATUS, and turns the grant of the request whose operation made the read into status PARITY. An error in a descriptor read reaches the counter and STATUS from a register, one cycle after the read. A flow entry is read for an operation when its set is read, so an error in any valid way of the set counts. Only valid ways are checked, so an error in a way that is later freed is never seen. The work selection's read checks both fields of the core's word, so an error in the held-descriptor field is counted and turns the core's next GET_WORK grant from OK into PARITY. No other access checks that field. The CONTROL register can inject one error of each kind for test.

Resets and initialization
-------------------------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is asserted low, asynchronously to the clocks, and must be held for at least four cycles of its own clock. Each passes a two-flop synchronizer, and the core reset is then distributed through pipeline registers, one stage at each bank's input. Every flop has a synchronous reset or none.

After the core reset ends, the banks clear their flow tables (128 cycles, all ways in parallel) and the top writes all 64 context words with the reset group mask 0x0001 (group 0 only) and no held descriptor. Every descriptor is free, every group list is empty, and every core is idle with no work. ``req{q}_ready`` and ``add_ready`` stay low until all of that is done, at most 200 cycles after ``rst_n`` rises. Group masks must be written again over the ring after a core reset.

A core reset alone leaves the ring domain running. Ring accesses that arrive while the core domain is in reset or initializing are answered at once with status NOT_READY. An access whose handshake had started when the core reset arrived is withdrawn and answered NOT_READY, and a write in it may or may not have taken effect.

A ring reset alone leaves the core domain running. Flits in the ring are lost, and an access in flight gets no response, although a write in it may already have taken effect. The core end of the handshake returns to idle. The ring takes flits from the fourth ``ring_clk`` edge after ``ring_rst_n`` rises, counting as the first the edge that samples it high. Earlier flits are ignored, and the first packet after a ring reset must start with its header at or after that edge.

Register ring
-------------

The ring runs on ``ring_clk`` at 200 MHz, 16 bits wide and valid-only. A packet is two flits on consecutive cycles: a header and a data word. It passes node 0 (configuration) and then node 1 (counters), each of which adds one cycle of delay. The addressed node takes a request out of the ring, performs it in the core domain through a four-phase handshake, and sends a response packet in its place. Any other packet passes unchanged, so a request to a node that does not exist returns unanswered. The ring master must send the next request only after the response to the previous one, or after 64 ring cycles without one.

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
   * - 15
     - response (1) or request (0)
   * - 14
     - write (1) or read (0)
   * - 13:12
     - status of a response: OK (0), NOT_READY (1), BAD_ADDRESS (2), PARITY (3)
   * - 11:8
     - node
   * - 7:0
     - register address

The data flit of a request carries the write data. That of a response carries the read data, or for a write the write data again, whatever the status. A read answered NOT_READY or BAD_ADDRESS returns zero. A header that is not followed by its data flit in the next cycle is dropped. A response arrives within 32 ring cycles of its request, and a request to a node that does not exist leaves ``ring_out`` four cycles after it entered.

The crossing uses a request and an acknowledge, each through a two-flop synchronizer, with the address and data held stable while the request is high. The core domain also sends a ready flag through a synchronizer. It is low during the core's reset and initialization, and a node answers NOT_READY at once while it is low.

Configuration node (0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset
   * - 0x00 to 0x3F
     - GROUP_MASK of core 0 to 63 (16 bits)
     - read and write
     - 0x0001
   * - 0x40
     - CONTROL: bit 0 injects a parity error into the next flow-entry write-back (an operation answered HOLDER, MEMBER, WAIT, FREED, PROMOTE or DONE), bit 1 into the next descriptor payload write, bit 2 into the next descriptor link write, bit 3 into the next held-descriptor write of the context RAM. Each bit clears itself once used. A CONTROL write in the cycle in which a bit is used leaves that bit clear, as if the write came first.
     - read and write
     - 0
   * - 0x41
     - STATUS: bit 0 sticky PARITY (write 1 to clear), bit 1 the way queue is not empty
     - read, write 1 to clear
     - 0
   * - 0x42
     - FREE_DESCRIPTORS (0 to 512)
     - read only
     - 512

Entries 48 to 63 of the context RAM serve no core but can be written and read. A write to a read-only register is ignored and answered OK. Any other address is answered BAD_ADDRESS with read data zero.

Counter node (1)
~~~~~~~~~~~~~~~~

Every counter is 16 bits, wraps, and is cleared by a core reset and by a write to it, whatever the data.

.. list-table::
   :header-rows: 1

   * - address
     - counter
   * - 0x00
     - SWITCH_GRANTS: grants of SWITCH, any status
   * - 0x01
     - GET_WORK_GRANTS: grants of GET_WORK, any status
   * - 0x02
     - NO_WORK_GRANTS
   * - 0x03
     - RELEASE_GRANTS
   * - 0x04
     - WORK_ADDS: work-add words accepted and appended
   * - 0x05
     - BUSY_DROPS
   * - 0x06
     - MALFORMED_DROPS
   * - 0x07
     - ADD_DROPS
   * - 0x08
     - BANK_CONFLICTS: ready operations that lost their bank in a cycle
   * - 0x09
     - FULL_SETS: JOIN answers FULL
   * - 0x0A
     - PARITY_ERRORS: reads with a parity error
   * - 0x0B
     - PROMOTES: PROMOTE passes issued

Other addresses of node 1 are answered BAD_ADDRESS.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - word
   * - flow table, one way per RAM, four in each bank
     - fakeregfile_128x64
     - 16
     - flow entry
   * - descriptors, descriptor d in RAM d[1:0] at address d[8:2]
     - fakeregfile_128x64
     - 4
     - descriptor, link field written alone through the write mask
   * - core context
     - fakeram7_64x28
     - 1
     - context word

.. list-table:: Flow entry (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62
     - type: ordered (0) or atomic (1)
   * - 61:30
     - tag
   * - 29
     - holder valid
   * - 28:23
     - holder core
   * - 22
     - list not empty
   * - 21:13
     - head descriptor
   * - 12:4
     - tail descriptor
   * - 3:1
     - zero
   * - 0
     - even parity over bits 63:0

.. list-table:: Descriptor (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63:49
     - handle
   * - 48:45
     - group
   * - 44:43
     - type
   * - 42:11
     - tag
   * - 10
     - even parity over bits 63:10
   * - 9:1
     - link
   * - 0
     - even parity over bits 9:0

.. list-table:: Context word (28 bits)
   :header-rows: 1

   * - bits
     - field
   * - 27:12
     - group mask
   * - 11
     - even parity over bits 27:11
   * - 10
     - held descriptor valid
   * - 9:1
     - held descriptor
   * - 0
     - even parity over bits 10:0

A RAM read returns the word as it was before any write at the same clock edge. Every descriptor RAM write input comes from a flop. Descriptor writes leave from a write register one cycle after they are granted, and a read of that word in the meantime takes it from the register. The RAM models in ``model/ram`` behave so, and their ports are those of the macros' LEF views. The Liberty views of both macros are typical only, so every RAM timing figure here is an estimate and is derated by 10% (the 218 ps clock-to-output becomes 240 ps).

Clocks, modes and scan
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.111 ns
     - everything but the ring
   * - ``ring_clk``
     - 5.0 ns
     - the ring interface and the ring side of its nodes

The two clocks are asynchronous. In mode ``func`` both run at speed. In mode ``shift`` both are driven at 10 ns by the scan shift clock with ``scan_en`` at 1, and every port has 4 ns. Every flop is a scan flop. Each chain stays in one clock domain, and none ends on a synchronizer's first stage. The top has eight chains: chains 0 to 3 pass through bank 0 to 3, chains 4 to 6 through the top's ``clk`` flops, and chain 7 through the ``ring_clk`` flops. Clock gates are the ICG cell behind ``tss_clock_gate``, with the test enable on ``scan_en``. RAM enables are held off while ``scan_en`` is 1.

Power
-----

Both levels run from one supply, VDD and VSS. A bank has M1 and M2 rails, M5 straps over its RAMs' M4 supply pins and M6 straps that are its supply pins. The top joins those pins with M7 straps and carries its own M8 and M9 straps, which are its supply pins. The static drop is at most 3% of the supply, 1% inside a bank and 2% in the top, with 2 mW for each 128x64 RAM and 1 mW for the 64x28 RAM.

The top's M9 carries no signal. Its straps come in VDD and VSS pairs every 5.4 um, each strap 1.9 um wide, just under the kit's 2 um limit. M8 has pairs of the same straps every 10.8 um and carries no signal either, since the top routes to M7; over the banks the top's only horizontal layer is the third of M6 that the banks leave free. The top's drop is taken with the chip's bumps on its M9 straps. VDD and VSS bumps each stand on a grid of 43.2 um across the straps and 50 um along them, the two grids offset by about half a pitch. A bump is a 16 um pad over three M9 straps of its rail, 5.4 um apart, and feeds each of them at three points, 6 um apart along it.

Sizing
------

``SB_DEPTH`` is the number of scoreboard entries, allowed from 16 to 48. It is 20. On the RTL testbench the uniform-hash workload then completes 1.688 switches per cycle, against 1.56 at 16 entries and 1.76 at 24 ("Trial synthesis and scoreboard depth", in the runs). A rough queue model of the schedule gives only about 1.39 at 20 entries, and Little's law at about 13 cycles of residency asks for 19.5 entries at 1.5 switches per cycle. The model is pessimistic against the measured schedule, and the bench figure is the one that this document holds the design to.

The requirements estimate about 88,000 cells for the whole design. Trial synthesis gives 3,062 cells for a bank, whose pipeline and four RAMs are all that it needs, and about 87,000 to 95,000 for the top at 20 entries, where the scoreboard's hazard and age matrices and the per-core state take most of it. The planned sizes are therefore 3,100 cells for a bank and 80,000 for the top, with ceilings of twice those (6,200 and 160,000), and the whole design comes to about 107,000 synthesized cells (94,465 for the top in sign-off's size check of the RTL of commit f421482). The split between the levels, not the total, is what departs from the estimate.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - ceiling
     - die area
   * - ``tss_bank``
     - 3,100
     - 6,200
     - at most 3,120 um2 (70.4 x 43.7 um at 52% utilization)
   * - ``tss_top``
     - 80,000
     - 160,000
     - at most 46,400 um2, at 2 to 1 (1.9 to 2.1)

Floorplan
---------

The top is a rectangle twice as wide as it is tall, about 304 x 152 um. Its four banks stand in the middle of the die in two rows, ``u_bank0`` and ``u_bank1`` in R0 against the north edge and ``u_bank2`` and ``u_bank3`` in MX against the south edge, with 10 um channels between the two banks of a row. Every bank's port edge faces the spine, the 62 um band between the rows. The top's logic fills the spine and two flanks of about 76 um, east and west of the banks, over the die's full height.

The spine is meant to hold the scoreboard, the four admission lanes and every port's request registers, and the flanks the units with the fewest wires to the scoreboard: the descriptor store with its two RAM pairs, the work-add path, the ring in the east flank's south end, and the counters. Both RAM pairs stand in the east flank, one beside each bank row, so that the store's selects across all four RAMs stay on one side of the die and the spine's two mouths stay free for the wires between spine and flanks. With one pair in each flank the store's single-cycle paths spanned the die and read -511 to -556 ps on trial global routes (runs document "Top at 2 to 1", trials toward a fourth run, RTL of commit 284c29d). The top's cells may be SLVT as well as LVT and RVT, within the 25% limit. As placed so far, the scoreboard takes the spine, and the admission lanes and request registers go with the core state into the flanks (runs document "Top at 2 to 1"). The context RAM stands at the top of the spine's centre. The placer has no fence, because synthesis flattens the top and only registers keep their unit's name, so the spine's contents follow from the wires to the scoreboard.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - position
   * - request and grant port 0
     - north, M7
     - over the half of the west flank next to the banks
   * - request and grant port 1
     - north, M7
     - over ``u_bank0``
   * - work add
     - north, M7
     - over the upper channel
   * - request and grant port 2
     - north, M7
     - over ``u_bank1``
   * - request and grant port 3
     - north, M7
     - over the half of the east flank next to the banks
   * - ``clk``, ``rst_n``, scan
     - south, M5
     - in the lower channel
   * - ring and ``ring_clk``
     - south, M7
     - at the southeast corner

The request registers sit at the scoreboard, not below their pins, and the input budget carries the wire from the pin. After the 500 ps input delay, the uncertainty, OCV and setup, about 530 ps remain for at most 250 um. The grant registers stay near their pins, since the output budget covers the same distance.

The clock enters in the lower channel and runs up it to the spine's centre. From there an H of buffers reaches the four bank clock ports, with a buffer beside each port, one midway between the two ports of each bank column and the root midway between the columns, so that the four branches match in length and load. The top's own tree covers the spine and flanks and is balanced to the banks' mean arrival. Its leaves are at most 30 um across.

Verification
------------

The reference model ``tb/tss_ref_model.sv`` follows this document at the level of requests, flows and grants. The top-level testbench ``tb/tss_tb.sv`` drives the ports, predicts and checks every grant against the model, and checks the flow rules: one running core in an atomic flow, leaves of an ordered flow in join order, exactly one grant for each request acted on, and none for a dropped one. Wherever this document leaves an order free, the testbench accepts either outcome.

The message and pipeline models under ``model/`` are checked with Rumur by ``make model``. What they leave out is stated in their own document.
