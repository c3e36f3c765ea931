Top placement with registered RAM writes
========================================

The first placement of the top, at 32 scoreboard entries, missed setup by 682 ps. Its worst path ran from the work-add head register through the descriptor-RAM write select, whose enable fanned out over 64 mask bits through five BUFx6f in a row, into the RAM's write mask::

    Startpoint: u_add_in.head$_SDFFE_PP0P_
    Endpoint: u_desc.g_ram[0].u_ram.u_regfile
    1713.46   data arrival time
    -682.46   slack (VIOLATED)

The placement at 20 entries (commit 185fba7, ``place_top.rst``) showed the same path at -699.5 ps. Three RTL changes followed. Every write input of the four descriptor RAMs now comes from a write register one cycle after the write is granted, and a read of that word in the meantime is served from the register (f5fb1f5). The context RAM's write-back leaves from a register two cycles after its read, which takes the RAM's read data off the path to its own write data (6b63a1d). The request's core number is decoded before the port register (0a37fd9). The bench passes all ten runs after each change, with the rate (1.688 switches per cycle) and the uncontended latency (13 cycles) unchanged.

The top was then synthesized and placed again from commit 0a37fd9 in a clean checkout (``make bank-abstract top-place``), and the paths were listed by unit with ``make top-paths``. Timing is at SS with the 5% derates, 10% on the RAMs, 30 ps of setup uncertainty and ideal clocks, on placement parasitics. No repair pass was run after placement.

.. list-table::
   :header-rows: 1

   * - figure
     - 185fba7
     - 0a37fd9
   * - top cells after synthesis
     - 80,802
     - 80,293
   * - setup WNS at SS
     - -699.5 ps
     - -492.2 ps
   * - setup TNS at SS
     - -1,381.6 ns
     - -827.9 ns
   * - worst hold at FF, before repair
     - +1.5 ps
     - -11.6 ps
   * - utilization, core with banks and RAMs
     - 69.6%
     - 69%

The RAM write pins no longer appear among the failing endpoints. What remains is logic depth in several units:

::

    unit                   failing  worst ps  depth  startpoint                      endpoint
    u_add_in                     3    -492.2     27  u_add_in.head                   u_add_in.add_ready
    u_desc                    1185    -460.7     28  u_add_in.head                   u_desc.free_map[24]
    (top)                       10    -429.7     21  u_desc.fetch_ram[1]             counter_increment[30]
    u_core_state              3249    -338.7     19  u_desc.fetch_ram[1]             u_core_state.parity[4]
    u_grant                    398    -335.6     19  u_desc.fetch_ram[1]             u_grant.pending_status[17]
    u_scoreboard              1454    -294.2     24  u_scoreboard.valid[2]           u_scoreboard.bank_tag[64]
    u_core_ctx                   7    -289.9     18  u_core_ctx.u_ram.u_ram/clk      u_core_ctx.write_word[0]
    u_way_queue                 61    -185.5     26  u_scoreboard.leave_state[45]    u_way_queue.u_queue.count[5]

The free-descriptor search (from the work-add head through the 512-bit free map) and the descriptor read that feeds core state, grants and counters in the same cycle are now the deepest cones. Each needs a register stage or a narrower search in the RTL, which is the next work. The top's setup timing stays an open miss until then.

The context RAM's write stage of 6b63a1d was later found to let two cores run in one atomic flow (bench run ``test=random`` with seeds 15, 25 and 48) and was reverted in e28a416. Its path, from the context RAM's read data through the group pick to the RAM's write data, is open again. This placement has not been repeated after the revert.
