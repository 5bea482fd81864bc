Detailed route of run 36: memory and pin access
===============================================

The global-routed database of run 36 (RTL of 7cf2200, flow of e177765,
setup -2.1 ps, hold +5.0 ps, no overflow) went into the route stage, the
first detailed route since run 28.

Iteration 0 at 12 threads
-------------------------

The router's first iteration took 76 minutes and left 110,803 markers
(run 33 left 95,686 on the RTL of 4daef6e), most of them on M2 and M3::

    [INFO DRT-0199]   Number of violations = 110803.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    Metal Spacing      287      0  11748      0  13428      0   2117
    Short                0      1   9832    418   6088    143   1308
    eolKeepOut           0      0  29319      0   4969      0   3320
    [INFO DRT-0267] cpu time = 12:33:28, elapsed time = 01:16:22,
                    memory = 42212.45 (MB), peak = 45282.96 (MB)

Its snapshot was written, and four minutes into iteration 1 the host's
out-of-memory killer stopped the router::

    Out of memory: Killed process 13176 (openroad.bin) total-vm:62851000kB,
    anon-rss:27043124kB

The router held 62.8 GB of memory and swap, against 54.8 GB at the same
point in run 15, while three bench compiles (about 8 GB) ran beside it and
the 40 GB swap file was full. ROUTE_MEMORY_GB is now 64 (e75307e), a
second swap file of 16 GB was added on the host, and the stage was started
again at 8 threads, where the router peaked at 47.4 GB.

Resumed from the snapshot
-------------------------

A stage started again on the same global-routed database goes on from the
last snapshot with one incremental pass and then passes around the
markers. Its first start stopped 18 minutes into the incremental pass::

    [ERROR DRT-1231] Pin frame_path/track.slots\[173\]$_DFF_P_/D does not have access point

The router named seven such pins at once, D and SI pins of FIFO, queue
and frame-path flops under wires that iteration 0 had laid. The route
stage now takes the wires of such a pin's net out and starts again, as the
ECO stages do (a008294). The second start found an eighth pin
(``frame_path/egress.ring[418]/D``) at the same point of its pass, so the
pins found are now kept beside the snapshots and a later start takes
their nets out before its first try (ebd2d74). Each start costs about ten
minutes of pin access and twenty of the incremental pass before the
failing tile. The list of three pins of run 28's netlist that the ECO
stages took out beforehand was removed, since it would have stopped them
on any other netlist.

.. list-table::
   :header-rows: 1

   * - Start
     - Threads
     - From
     - End
   * - 0
     - 12
     - global route
     - iteration 0 written, 110,803 markers; killed in iteration 1 (memory)
   * - 1
     - 8
     - iteration 0
     - DRT-1231 on seven pins, 18 minutes into the incremental pass
   * - 2
     - 8
     - iteration 0
     - DRT-1231 on a new pin, at 20% of the incremental pass (second try)
   * - 3
     - 8
     - iteration 0
     - stopped by hand at pin access to keep the pins for later starts
   * - 4
     - 8
     - iteration 0, eight nets taken out
     - eleven new pins without access point by 40% of the incremental
       pass (FIFO storage, queue, counter and frame-path flops); running
       when this record was written

Clock tree, threshold voltages and hold buffers
-----------------------------------------------

The project's checks were run on the global-routed database with
placement estimates. The clock tree check reads every domain's insertion
at SS over 350 ps (core_clk 397.3 ps over 28,307 clock pins, the rx trees
361.5 and 364.3 ps, ring_clk 366.2 ps, the latter three matched to
core_clk's mean arrival), with skew at 62.5 ps or less. SLVT cells are
7.12% of the standard cells (limit 32%), and 15,749 hold buffers take
4.13% of the standard-cell area (limit under 10%).

The pins are spread over the block rather than in one region, so taking
out one net a pin at a time may take several more starts. Routing every
net again from the snapshot's guides, or a route in one start from the
global-routed database at 12 threads (run 25 took 3 hours 52 minutes),
are the alternatives.

What was not run: the rest of the detailed route, the ECO, finish and
final stages, the sign-off command on a routed database and the
project's scripts on a finished layout.
