Route stage on a host without swap: tiles of 14 cells and jemalloc
==================================================================

``make signoff`` from a clean checkout stopped at the route stage on
hosts with 47.2 GB of memory and no swap, since the stage required 64 GB
of memory and swap together (``ROUTE_MEMORY_GB``), and the router had
needed that much: 47 to 55 GB in its first iteration (runs 15 and 36) and
up to 74 GB, 47 resident and 27 in swap, in its second and third (run
37). Run 38 changed how the router is driven, not what it routes, and
routed the RTL of 7cf2200 on this session's host, which had the same 47.2
GB and no swap at all.

Where the memory goes
---------------------

OpenROAD's detailed router (FlexDR's optimization flow) cuts the block
into tiles of 7 x 7 global-route cells, here 0.57 um each, and makes a
worker for each tile whose box is the tile bloated by its safety margin
of 2 um on every side (``MTSAFEDIST``, 2,000 database units). The workers
of an iteration are sorted by a 2 x 2 checkerboard into four colours, and
each colour into batches of at most 1,024 workers (``BATCHSIZE``). A
worker keeps its data after it has routed, until its whole batch ends and
is written back. With tiles of 7 cells the block has 4,189 tiles, a
colour 1,047, so a batch holds 1,024 workers of 8 x 8 um: 65,300 um2 of
worker boxes, as much as the whole die. The memory rose with the work
done through the first quarter of iteration 0 and then stayed (runs 12
and 15), and later grew further, the growth in swap and never touched
again (runs 15 and 37).

.. list-table:: Worker boxes held by one batch
   :header-rows: 1

   * - Tile (cells)
     - Tiles
     - Workers a batch
     - Box (um)
     - Boxes held (um2)
   * - 7 (the router's own)
     - 4,189
     - 1,024
     - 8.0 x 8.0
     - 65,300
   * - 14
     - 1,080
     - 270
     - 12.0 x 12.0
     - 38,700
   * - 4
     - 12,792
     - 1,024
     - 6.3 x 6.3
     - 40,400

Smaller tiles gain little, since the 2 um margin dominates their boxes and
the batch stays at 1,024 workers; larger ones make fewer workers than a
batch can hold, so a colour is one batch and the margin's share falls.
With tiles of 14 cells a batch holds about 0.59 of the boxes, and each
worker routes whole more of its nets.

The change
----------

- The route stage steps the router (``detailed_route -single_step_dr``,
  then ``drt::step_dr`` for each iteration and ``drt::step_end``) through
  iterations 0 to 8 of the router's own schedule, with its costs, maze
  iterations, rip-up modes and guide following, on tiles of
  ``ROUTE_TILE_GCELLS`` (14) cells, its offsets scaled from 7 to 14. The
  ECO stages' stepped passes use the same tiles.
- The stages that route preload the allocator jemalloc (``ROUTE_MALLOC``,
  Debian's ``libjemalloc2``), which hands freed pages back to the host
  between batches, and check that the process has loaded it.
- The memory check (``check_router_memory``) now runs in the ECO stage
  and in the finish stage with ``FINISH_ROUTE=1`` too, before they route.
  With ``ROUTE_MEMORY_GB=48`` on this host it stopped with ``the host has
  47.2 GB of memory and swap, the router needs 48 GB``, and with no
  allocator preloaded with ``the router runs with jemalloc, which this
  process has not loaded``.
- The route stage samples the router's resident and swapped size once a
  minute (``logs/5_2_route_memory.txt``) and prints the peak at the end.
- The router writes no database between its stepped iterations, so the
  snapshots after each iteration and the start from the newest one are
  gone; a stage whose router finished keeps its routed database and
  marker report under ``route_checkpoint/`` beside a hash of its input.

The stepped schedule was first run on the flow's small example block
(gcd): four iterations, 53, 16, 9 and 0 markers, jemalloc loaded, the
sampled peak 0.6 GB.

Global route
------------

Synthesis to global routing (8 threads) gave runs 36 and 37's figures to
the tenth of a picosecond: placement repair -148.7 ps, placed -156.7 ps
(TNS -38.1 ns), tree -61.7 ps, global route -2.1 ps and hold +5.0 ps,
1,692,723 um of wire, no overflow. It took 98 minutes (06:24 to 08:02
UTC) with the project's CI run beside it on the other seven cores until
07:28.

Detailed route
--------------

The route stage started at 08:03 UTC at 14 threads, alone on the host
from then on (``route: memory and swap 47.2 GB, required 40 GB``; the
requirement was then set from this run, below). Pin access took 5.9
minutes. The router's iterations, from its own log (``DRT-0199``,
``DRT-0267``; the peak is the router's own, the process's highest
resident size so far):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Minutes (run 38)
     - Markers (run 38)
     - Router's peak (GB)
     - Minutes (run 37)
     - Markers (run 37)
   * - 0
     - 59.8
     - 74,040
     - 30.7
     - 65.6
     - 111,280
   * - 1
     - 76.8
     - 19,758
     - 30.9
     - 104.7
     - 22,627
   * - 2
     - 79.5
     - 18,794
     - 30.9
     - 73.3
     - 19,566

Iteration 0 left most markers on M2 and M3, fewer than run 37's
(11,628, 9,768 and 29,256 on M2)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      292   6524      0   8855      0   1260      0     46
    Short                0   5351    194   3074    113    966     66     62
    eolKeepOut           0  23781      0   2644      0   2327      0     99
    [INFO DRT-0267] cpu time = 13:14:52, elapsed time = 00:59:48,
                    memory = 4952.53 (MB), peak = 30704.38 (MB)

The sampled size rose through each colour of each iteration and fell
when the colour's batch ended, since jemalloc handed the pages back: in
iteration 0 it reached 23.2, 24.6, 27.8 and 29.4 GB in its four colours
and fell to 8.9 to 12.1 GB between them, and after each iteration the router's own
figure was back at 5.0 GB. Nothing went to swap, since the host has
none. In iterations 1 and 2 the colours peaked at 27.3 to 29.8 GB, and the size fell to 11.1 to 12.6 GB between them.

``ROUTE_MEMORY_GB`` is now 36 GB: the router's highest peak in
iterations 0 to 2 (30.9 GB) with about a sixth more for
the host and the other stages' processes.

What was not run
----------------

Iterations 3 to 8 were running when this record was written, and the host was left to run them and then the ECO stage (``ECO_ROUTE`` 1), the finish and final stages up to the GDS, until the end of the working session. None of that, the views, the sign-off command or the project's checks has a result from this run yet, so the memory of the router's marker iterations and of the ECO stage's stepped route on tiles of 14 cells is not measured, and the route's quality beyond its marker counts (wire length at the end, timing on the extraction) is not known.

A weakness found by reading: the sampler writes 0.00 for a sample whose ``/proc`` status has no ``VmRSS`` line, and the peak that the stage prints would then read low. The figures above are the router's own (``DRT-0267``) and the samples as written.

The route was stopped in iteration 3 with the host's other runs; run 39
routed the same database again to the end (record 39).
