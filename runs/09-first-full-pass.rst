First pass through the clock tree, global and detailed routing
==============================================================

The block had never been taken past the clock tree. This run is
``make signoff`` from a clean checkout of 9cfb39a, eight threads, with two
corrections to the routing script made on the way (branch release-a, commits
3f90fbd and f77d8f8): fillers and decaps in all three threshold flavours,
because filler placement stopped with ``DPL-0050 No fillers found for
SLVTN``, and the routing layers taken from ``set_routing_layers``, because
``detailed_route`` refuses ``-bottom_routing_layer`` (``DRT-0509``). The
stages before routing were kept, since their inputs did not change.

.. list-table:: Stages, slow corner for setup, fast for hold
   :header-rows: 1

   * - Stage
     - Finished
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Area (um²), utilization
   * - synthesis
     - 23:58
     - 
     - 
     - 20,300 in 153,022 cells
   * - placed (repair_design only)
     - 00:16
     - -1,344.1
     - 
     - 32,586, 51%
   * - clock tree, func hold repair
     - 00:46
     - -1,365.2
     - -89.7 (RSZ-0064)
     - 34,670, 54%
   * - shift hold repair
     - 01:00
     - 
     - -186.2 in shift (RSZ-0064)
     - 36,570, 57%
   * - global route, func hold repair
     - 02:17
     - -1,408.1
     - +9.7
     - 36,869, 58%

Global routing finished with no overflow::

    Total          8525990       1994836           23.40%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:05:43

Hold repair at the global-route stage took 57 minutes for 2,117 endpoints,
because each buffer makes the router update the design's routes (a stack of
the running stage showed ``RepairHold::makeHoldDelay`` inside
``GlobalRouter::updateDirtyRoutes``). It left func hold at +9.7 ps with
1,881 more buffers. The tree stage had added 21,565 hold buffers and the
shift stage 26,069, because this tree (before the rework of run 10) gave
core_clk 228 to 502 ps of insertion and the rx trees far less, so every scan
hop between domains needed delay.

Detailed routing (eight threads) read the guides, assigned tracks and
started its first iteration at 03:05::

    [INFO DRT-0184] Done with 846109 vertical wires in 10 frboxes and 611263 horizontal wires in 9 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:07:33, memory = 18864.40 (MB).

About 20 minutes later the kernel stopped it for want of memory::

    Out of memory: Killed process 8894 (openroad.bin) total-vm:37311836kB, anon-rss:36425224kB

The router had grown from 19 GB to 36 GB within its first iteration, on a
machine of 48 GB that was also running placements and simulations. So no
routed database, GDS, views or sign-off report came from this pass.

The database routed holds 192,576 cells and, placed before routing,
201,600 fillers and decaps. Two changes follow for the next attempt: the
fillers go in after detailed routing, as is usual, so that the router does
not carry them; and detailed routing runs alone on the machine. At the rate
seen (10% of the first iteration in 7.5 minutes), the first iteration alone
takes over an hour.
