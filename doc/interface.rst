duffel-TSS interface
====================

This document gives everything that is seen at the ports and registers of ``tss_top`` and of the partition ``tss_bank``. The rules behind it are in "duffel-TSS specification".

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core-domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring-domain reset, active low
   * - ``req{q}_valid``, q = 0 to 3
     - in
     - 1
     - ``clk``
     - request valid
   * - ``req{q}_data``
     - in
     - 64
     - ``clk``
     - request word
   * - ``req{q}_ready``
     - out
     - 1
     - ``clk``
     - the port accepts a request at the next edge
   * - ``add_valid``
     - in
     - 1
     - ``clk``
     - work-add valid
   * - ``add_data``
     - in
     - 64
     - ``clk``
     - work-add word
   * - ``add_ready``
     - out
     - 1
     - ``clk``
     - the port accepts a word at the next edge
   * - ``grant{q}_valid``
     - out
     - 1
     - ``clk``
     - grant valid, one cycle per grant
   * - ``grant{q}_data``
     - out
     - 48
     - ``clk``
     - grant word
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring flit valid
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - ring flit
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring flit valid
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - ring flit
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs (chain 7 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs

Every output comes straight from a register. Every input goes to a register, through at most the checks that the budget of its port allows.

Transfers
---------

``req{q}`` and ``add`` are valid/ready ports. A transfer takes place at a rising edge of ``clk`` at which both valid and ready are high. Valid must not depend on ready. Ready may fall and rise in any cycle, and the source must hold its word until it is taken. Ready is low throughout the core reset and the initialization that follows it. A transfer can still take place at the first three ``clk`` edges after ``rst_n`` falls, counting as the first the edge that samples it low. Its word is lost, with no grant and no count.

Grants are valid-only. A grant word is valid for exactly the one cycle in which ``grant{q}_valid`` is high, and the core must take it. While ``grant{q}_valid`` is low, ``grant{q}_data`` holds the last grant of that port (zero after reset). Grant valid falls with ready, at the third edge after ``rst_n`` falls, and is low throughout the core reset.

Request word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - opcode: SWITCH (1), GET_WORK (2), RELEASE (3); 0 is malformed
   * - 61:56
     - core, 0 to 47, served by port core / 12
   * - 55:34
     - reserved, must be zero
   * - 33:32
     - new type for SWITCH: ordered (0), atomic (1), untagged (2); 3 is malformed
   * - 31:0
     - new tag for SWITCH

Type and tag are ignored for GET_WORK and RELEASE. A switch to untagged work joins no flow, and its grant carries the request's tag[7:0].

Work-add word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:49
     - work handle
   * - 48:45
     - group, 0 to 15
   * - 44:34
     - reserved, must be zero
   * - 33:32
     - type: ordered (0), atomic (1), untagged (2); 3 is malformed
   * - 31:0
     - tag

Grant word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:42
     - core
   * - 41:40
     - opcode of the request
   * - 39:38
     - status: OK (0), NO_WORK (1), NO_HELD (2), PARITY (3)
   * - 37:36
     - type
   * - 35:27
     - descriptor
   * - 26:12
     - work handle
   * - 11:8
     - group
   * - 7:0
     - tag[7:0]

The fields for each outcome are given in "duffel-TSS specification", Grants.

Requests that meet
------------------

Two requests meet when they are in flight together and share a flow, a set, a core, a descriptor or a RAM. The outcome is fixed where this table says so, and free elsewhere. Requests accepted at one edge are ordered by port, lowest first.

.. list-table::
   :header-rows: 1

   * - where they meet
     - outcome
   * - one core
     - A request from a core that has a request accepted and not yet granted is dropped and counted in BUSY_DROPS. It produces no grant and changes nothing else. A request accepted at the edge that raises the core's grant is dropped as busy. One accepted at a later edge is acted on.
   * - one flow, joins
     - Two requests that join one flow, neither of which parks before its join issues, join in the order of their admission to the scoreboard. That is the order of acceptance, except that a request can wait at its port while the scoreboard has no room for it or while a woken request of the same port takes the slot, so that a request accepted later on another port is admitted first. A request that parks before its join (a leave answered NOT_HOLDER, or a join answered FULL) joins in the order of its wake-up, so its order against others is free. Cores that switch out of one ordered flow join their next flows in the order in which they left it, ahead of any core that switches out of it later. A GET_WORK releases its work, so the join of its new work is not ordered against them.
   * - one atomic flow
     - Exactly one core runs in it at a time. Waiters are promoted in the order in which they joined.
   * - one ordered flow
     - Every member runs. Members leave the flow in the order in which they joined it. Their grants can come in another order, because a switch is granted only once its join into the next flow is done.
   * - one set
     - Operations take effect in issue order, with forwarding between them. When a join needs a new way and the set has none, it waits in the way queue and is retried as described in "duffel-TSS specification", Way queue.
   * - one bank in one cycle
     - The older operation issues and the other is replayed, with the same outcome as without the conflict, a later grant, and a count in BANK_CONFLICTS.
   * - grant ports
     - At most two grants leave in a cycle. When more are pending, the order between cores is free, but each pending grant leaves within 48 cycles.
   * - one descriptor
     - Cannot happen: a descriptor belongs to one core or to one list.
   * - descriptor RAMs
     - Arbitration changes only timing.
   * - work-add and GET_WORK on one group
     - Added work is visible to a GET_WORK whose group selection starts 8 cycles or more after the add was accepted. Closer than that the order is free.
   * - ring write of a group mask and GET_WORK of that core
     - A GET_WORK accepted after the response to the write has left ``ring_out`` uses the new mask. A GET_WORK accepted earlier may use either mask, because it can wait in the work selection behind other GET_WORK requests. Neither access changes the other's field.

Register ring
-------------

The packet format, the configuration registers and the counters are given in "duffel-TSS specification", Register ring. Flits of one packet are on consecutive ``ring_clk`` cycles. The ring adds one cycle of delay in each of its two nodes and one each in its input and output registers, so a packet that no node takes leaves ``ring_out`` four cycles after it entered.

Partition ports
---------------

``tss_bank`` has one clock, a synchronous reset and no back-pressure. Every input goes to the bank's input register and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high
   * - ``in_valid``
     - in
     - 1
     - operation valid
   * - ``in_op``
     - in
     - 2
     - JOIN (0), LEAVE (1), PROMOTE (2)
   * - ``in_id``
     - in
     - 6
     - scoreboard entry, returned on ``out_id``
   * - ``in_set``
     - in
     - 7
     - set
   * - ``in_tag``
     - in
     - 32
     - flow tag
   * - ``in_type``
     - in
     - 1
     - ordered (0) or atomic (1)
   * - ``in_core``
     - in
     - 6
     - joining or leaving core, or the new holder of a PROMOTE
   * - ``in_desc``
     - in
     - 9
     - joining descriptor, or the new head of a PROMOTE
   * - ``in_flag``
     - in
     - 1
     - JOIN: a new entry may be allocated; PROMOTE: the list continues
   * - ``in_inject``
     - in
     - 1
     - the write-back of this operation stores inverted parity
   * - ``out_valid``
     - out
     - 1
     - answer valid, from the second edge after the input register took the operation
   * - ``out_id``
     - out
     - 6
     - ``in_id`` of the operation
   * - ``out_status``
     - out
     - 3
     - bit 2 parity error seen; bits 1:0 the answer code
   * - ``out_desc``
     - out
     - 9
     - previous tail of an append, or the head returned by a LEAVE
   * - ``out_flag``
     - out
     - 1
     - append: a link write is needed; LEAVE: the head is the last waiter
   * - ``stat_ready``
     - out
     - 1
     - the flow table has been cleared after reset
   * - ``stat_parity``
     - out
     - 1
     - one cycle for each operation that saw a parity error
   * - ``stat_full``
     - out
     - 1
     - one cycle for each JOIN answered FULL
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 1
     - scan chain input
   * - ``scan_out``
     - out
     - 1
     - scan chain output

The answer codes are in "duffel-TSS specification", Bank operations. While ``rst`` is high and until ``stat_ready`` rises, the bank ignores ``in_valid``.
