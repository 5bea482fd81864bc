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

What was not run
----------------

At this record's commit, the routed database was in the ECO stage with
``ECO_ROUTE=0`` (the routed database passed on with its 67 markers),
followed by the finish stage's threshold swaps, the final stage and the
GDS, then the whole sign-off run beside the views and the project's
scripts. None of them had a result. The ECO stage's route (``ECO_ROUTE``
1), and so its memory on tiles of 14 cells, was not run.
