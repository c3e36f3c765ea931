Integration notes
=================

duffel-TSS is delivered as one hardened block, ``tss_top``, with four placed copies of the partition ``tss_bank`` inside it. This document gives what the chip needs to connect, time, test and power it. Port functions and encodings are in "duffel-TSS interface".

Connections
-----------

Request port q serves cores 12q to 12q + 11, and grant port q returns their grants. The ports lie on the north edge in the order request 0, request 1, work add, request 2, request 3 from west to east, with each grant port beside its request port, to match the order of the core mesh. ``clk`` and ``rst_n`` enter on the south edge at the lower channel, and the ring ports and ``ring_clk`` at the southeast corner.

The work-add port is timed for the far neighbor (610 ps of the cycle outside the block), and the request and grant ports for the near mesh (500 ps). The ring is timed at 2 ns of its 5 ns cycle on each side. Every port is timed from the mean clock arrival at the block's own port registers, with a BUFx4_ASAP7_75t_R driving each input and 5 fF on each output.

Resets
------

``rst_n`` and ``ring_rst_n`` may be asserted and released at any time, each held low for at least four cycles of its own clock. They are synchronized inside. After ``rst_n`` rises, ``req{q}_ready`` and ``add_ready`` stay low for at most 200 cycles while the flow tables and the context RAM are cleared. Group masks return to 0x0001 and must be written again over the ring. After ``ring_rst_n`` rises, the ring takes flits from the fourth ``ring_clk`` edge on.

Register ring
-------------

The block is one stop of the chip's 16-bit register ring. The master sends one request at a time and waits for its response, or for 64 ring cycles without one, before the next. A response always comes within 32 ring cycles, and a request to a node number other than 0 or 1 returns unchanged.

Scan
----

The block has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 3 pass through the four partitions, chains 4 to 6 through the top's ``clk`` flops and chain 7 through its ``ring_clk`` flops. Shift runs at 10 ns on both clocks with ``scan_en`` at 1, and every port is timed at 4 ns in that mode. ``scan_en`` must be 0 in functional operation. It also holds every RAM enable off and opens every clock gate.

Clocks and power
----------------

The two clocks are asynchronous to each other. The block builds its own clock trees, and its insertion delay from the ``clk`` port to any flop or RAM clock pin is given in the clock table of the run record. The supplies are VDD and VSS, on M8 and M9 straps that the chip's bumps feed. The static drop inside the block is budgeted at 2% at the top level and 1% inside each partition, at 2 mW for each 128x64 RAM and 1 mW for the 64x28.
