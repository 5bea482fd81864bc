Route of the mended RTL finished on a host without swap
=======================================================

Run 38's route of the global-routed database of the RTL of 7cf2200 was
stopped in its iteration 3, together with every other run on the host,
and the router writes no database between its stepped iterations. Run 39
routed the same global-routed database again from pin access, on the same
host of 47.2 GB without swap, with the route stage of cf67cf0 at 14
threads. Run 38's build folder was taken as it stood: its stages up to
global routing have the same inputs at 809b436, so make redid none of
them.

Detailed route
--------------

The stage started at 12:22 UTC (``route: memory and swap 47.2 GB,
required 36 GB``; ``route: jemalloc loaded, tiles of 14 global-route
cells``). Pin access took 6.6 minutes. The router's iterations, from the
stage's log (the router's own peak, ``DRT-0267``, is the process's
highest resident size so far; the sampled size is the largest of the
stage's samples, once a minute, within the iteration):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Minutes (run 39)
     - Markers (run 39)
     - Sampled size (GB)
     - Minutes (run 37)
     - Markers (run 37)
   * - 0
     - 58.8
     - 74,040
     - 29.6
     - 65.6
     - 111,280
   * - 1
     - 68.3
     - 19,758
     - 30.2
     - 104.7
     - 22,627
   * - 2
     - 53.3
     - 18,794
     - 27.7
     - 73.3
     - 19,566
   * - 3
     - 35.2
     - 1,343
     - 27.5
     - 51.9
     - 1,999
   * - 4
     - 17.0
     - 239
     - 18.6 (iterations 4 to 8)
     - 16.4
     -
   * - 5
     - 9.2
     - 100
     -
     -
     -
   * - 6
     - 3.1
     - 72
     -
     -
     -
   * - 7
     - 2.9
     - 67
     -
     -
     -
   * - 8
     - 2.2
     - 67
     -
     -
     - 77

Iterations 0 to 2 gave run 38's marker counts exactly, so the router
repeats itself at 14 threads. The router's own peak was 30.7 GB in
iteration 0 and 30.9 GB in iteration 1, and stayed there; the iterations
that work only around markers (3 to 8) stayed below 27.5 GB. Nothing went
to swap, since the host has none. The route ended at 16:40 UTC, 4 hours
18 minutes after the stage's start (run 37: 5 hours 30 minutes), with
1,353,740 um of wire (run 37: 1,360,783 um), 2,067,285 vias, no antenna
violation, and 67 markers::

    [INFO DRT-0199]   Number of violations = 67.
    Viol/Layer          M2     M3
    EOL                  0      1
    Metal Spacing       63      2
    eolKeepOut           0      1
    route: peak resident 30.2 GB, largest resident and swapped 30.2 GB (sampled each minute)

``ROUTE_MEMORY_GB`` stays at 36 GB: the route stage's peak over all nine
iterations is 30.9 GB, and the requirement keeps about a sixth more.

The stage's last write
----------------------

Comments in ``flow/route.tcl`` and ``flow/eco_procs.tcl`` were shortened
(809b436) while the stage ran. OpenROAD reads its command file line by
line as it runs it, through a buffered channel, so the stage read the end
of the edited file from the old file's offset and stopped at its last
command (``Ambiguous command name "wri"``), after the router's database,
its marker report and the key had been written to ``route_checkpoint/``,
the antenna check had run and the fillers had been placed. The stage was
started again at 16:43 and took the finished route from its checkpoint
(``route: the router finished in build/cartagena_rsm/route_checkpoint;
its database and markers are taken as they are``), placed the fillers and
wrote the database. A stage's script must not be edited while the stage
runs.

ECO, finish and final stages
----------------------------

The ECO stage with ``ECO_ROUTE=0`` passed the routed database on (``eco:
no repair and no route (ECO_ROUTE 0), 67 markers of the route kept``).
The finish stage (16:44 to 17:43 UTC, ``FINISH_ROUTE`` 0) timed the routed
block on its own extraction, both corners loaded, functional mode::

    eco_finish: on the extraction
    worst slack max -32.6
    tns max -672.7
    worst slack min -5.4
    eco_finish: setup round 1, 1805 paths under 20 ps, 1690 cells swapped
    eco_finish: setup round 2, 130 paths under 20 ps, 26 cells swapped
    eco_finish: setup round 3, 106 paths under 20 ps, 5 cells swapped
    eco_finish: setup round 4, 102 paths under 20 ps, 0 cells swapped
    worst slack max -11.6
    tns max -23.4
    eco_finish: 1721 cells swapped to SLVT, 1721 kept
    eco_finish: hold round 1, 32 paths under 5 ps, 32 cells slowed
    eco_finish: hold round 2, 11 paths under 5 ps, 1 cells slowed
    eco_finish: hold round 3, 10 paths under 5 ps, 0 with a cell to slow
    eco_finish: hold against constraints/shift.sdc after the slower flavours
    worst slack min 8.2
    eco_finish: hold against constraints/func.sdc after the slower flavours
    worst slack min -1.6

The extraction reads 30.5 ps worse than global routing's estimate (run
37's route: 45 ps). The final stage's own extraction (17:43 to 17:51)
reads the same: setup -11.6 ps (TNS -23.4 ps), hold -1.6 ps. Three setup
endpoints miss, ``park_out/park_tlast`` (-11.6 ps), ``park_tuser[64]``
(-11.0 ps) and ``merge/frame_beat[31]`` (-0.8 ps), and four functional
hold endpoints, ``replay_port/input_beat[128]``, ``[189]``, ``[199]`` and
``[188]`` (-1.6 to -0.3 ps), where no cell of the path has a slower
flavour. The final stage reports 590 pins over the 320 ps slew limit (the
worst ``engine/_68121_/A`` at 423.8 ps), since without the ECO stage's
repair no repeater or resize was made after the route.

Sign-off run and the project's scripts
--------------------------------------

``signoff run signoff/cartagena_rsm.toml -j 10 --record`` on the final
database and GDS from 17:52 UTC, beside ``make views VIEW_RUN=39``, ``make
scripts``, ``make check`` and ``make bench_extra`` on four other cores::

    PASS  lock, size, placement, structure, design, equiv, crossings, bench, rtl,
          coverage, grid, parasitics, corners, power, drc, gatesim, mutants,
          macros, ir, constrained, clocks, exceptions, sdc, goals
    FAIL  lvs          7 of 8 items passed, 1316 s
            fail pending/*: nothing fails under the pending row cartagena_rsm:lvs: remove the row
    OPEN  electrical   1 of 13 items passed, 2040 s
            fail slew/func/SS: 587 pins over; worst engine/_68121_/A 0.4238 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst engine/_61311_/Y 23.14 fF (at most 23.04)
            fail slew/func/TT: 31 pins over; fail slew/func/FF: 48 pins over (the same in shift)
    FAIL  slack        35 of 36 items passed, 2053 s
            fail setup/func/SS: -0.022449 ns (at least 0), park_tready to park_out/park_tlast$_DFFE_PP_/D;
                 7 of 70204 endpoints miss, by 0.06047 ns in all
    OPEN  routing      4 of 7 items passed, 5811 s
            fail rules/Lef58EolKeepOut/M3: 1 ...: VSS and net11182 at 115.815 167.964 um
            fail rules/Lef58SpacingEndOfLine/M3: 1 ...: VSS and net11182 at 115.822 167.964 um
            fail rules/Metal_Spacing/M3: 1 ...: VSS and net11182 at 115.822 167.964 um
    SIGNOFF FAIL cartagena_rsm (not signed off): 24 passed; failed: lvs, slack; open: routing, electrical;
          not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 97 minutes (to 19:29 UTC), 5,811 s of it the routing check,
which finds one place on M3 where the router counts 67 markers.
``runs/signoff.csv`` holds this run's figures (``--record``).

The LVS trace of the GDS passed: the route left no short, so the pending
row of run 28's three M2 shorts had nothing under it and is removed. The
slack row is new. Worst slack by mode and corner, from the command's own
reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - -22.4 ps
     - +62.1 ps
     - +104.6 ps
     - +13.6 ps
     - +12.8 ps
     - +5.1 ps
   * - shift
     - +4.25 ns
     - +4.33 ns
     - +4.37 ns
     - +10.2 ps
     - +9.5 ps
     - +1.5 ps

The seven setup misses are port paths from ``park_tready`` and
``replay_tvalid``, whose pins sit on the south edge, into ``park_out`` and
the merge. Hold passes at every corner. The finish stage's own timing, with both
corners in one session, read four functional hold misses (-1.6 ps) that
the command, which times one corner at a time, does not see; the cause of
the difference was not traced.

The project's scripts on the final database (``make scripts``,
``make check``, ``make bench_extra``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 39
     - Target
   * - core_clk insertion and skew at SS
     - 382.7 ps, 68.6 ps (fails)
     - 350 ps, 80 ps
   * - rx_a_clk, rx_b_clk, ring_clk insertion at SS
     - 346.7, 349.3, 347.8 ps
     - 350 ps
   * - utilization placed, routed; aspect
     - 55.99% (fails), 59.19%; 1.1963
     - 52 +- 1%; 1.2
   * - SLVT share, hold buffer area
     - 8.08%, 4.13%
     - 32%, 10%
   * - idle power at TT
     - 3.27% (50.91 mW under load, 1.67 mW quiet)
     - 15%
   * - scan shift
     - 24 of 24 chains
     - every chain
   * - four-state reset simulation
     - 0 of 8 control outputs unknown
     - none
   * - floorplan and scan rules
     - pass but utilization; chains of 124 to 1,490 flops (open)
     - 1,400
   * - latency from the FIFO read
     - 17 cycles
     - at most 20

The hand-off views were written for SS, TT and FF, each in a session of
its own.

What was not run
----------------

The ECO stage with its route (``ECO_ROUTE`` 1), which repairs slew, setup
and hold on the extraction and routes the changed nets and the markers'
nets again, was not run, so its result and its memory on tiles of 14
cells are not known. The lvs and slack checks were not run again after
the pending rows were changed.
