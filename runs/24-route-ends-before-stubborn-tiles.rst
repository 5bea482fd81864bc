A route that ends ahead of the stubborn-tiles flow
==================================================

The build folder of run 23 was not on the machine at the start of this
session, so run 24 took the RTL of 28e8814 from an empty build folder
again, at ``THREADS=14`` with 70 GB of swap (two files under
``/var/cache``), with the flow of 1b1ae4e: the route stage now ends after
iteration 8 (``ROUTE_END_ITER``), and the ECO stage routes the signal nets
of the markers that are left again.

Why the route stage ends at iteration 8
---------------------------------------

Runs 22 and 23 were both stopped in the router's first "stubborn tiles"
iteration, whose process grew in swap by 3 to 4 GB a minute. The
router's source (OpenROAD's ``FlexDR.cpp``, ``stubbornTilesFlow``, read
in its public repository, not in the build installed here) shows why:

* once fewer markers are left than the router's threshold, it leaves
  its optimisation flow for flows that route a box around each marker
  ("guides tiles", then "stubborn tiles");
* the stubborn-tiles flow merges the markers' boxes, expands each into
  several variants of up to 7 x 7 GCells, and makes a worker for every
  variant at each of three DRC costs and three marker costs, nine in
  all;
* it puts every box that does not touch another into one batch, makes
  all workers before any runs, and frees the workers of a batch only
  when the whole batch has run and the best of each box's nine has been
  taken.

With 57 and 66 markers spread over the block, that is one batch of
several hundred to a few thousand workers, which would explain the
steady growth of both runs; the growth was not measured worker by
worker, and whether a finished worker keeps its routing graph was not
read. The optimisation flow limits its batches
by size (``BATCHSIZE``) and has never grown this way. The router's
iteration limit (``detailed_route -droute_end_iter``) is the only control
of this flow that the Tcl command offers; the stubborn flow began at
iteration 9 in run 22 and 11 in run 23, and iterations 8 to 10 of run 23
cleared nothing (66 markers each), so the limit is 8. The ECO stage then
takes the wires of every signal net named in the markers out, routes them
again under the same limit, and reports the markers that remain.

Stages up to global routing
---------------------------

From an empty folder to the global-routed database took 70 minutes
(17:31 to 18:41 UTC), against 49 in run 23. Every figure equals runs 22
and 23: at global routing 304 setup buffers (4 to split loads), 1,165
hold buffers, WNS -3.4 ps, TNS -21.8 ps, hold +12.0 ps, 55%, wire length
1,499,595 um, no overflow. The database's SHA-256 is
``7e037e815b4820c406e49e057a6ea25fc333754f520ccbf51f2cd16fa6f2821b``,
not run 23's ``b813730d...``: the two databases differ in their bytes
although every stage figure is equal, so a rebuilt flow cannot take up
the route snapshots of another build (they are keyed to the hash).

Detailed route
--------------

The route stage ran alone from 18:48 at 14 threads; pin access took 5.8
minutes (167,484 instances, 622 unique, 588,834 pins, none without an
access point).

Figures from the router's log (``DRT-0199``, ``DRT-0267``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Minutes
     - Violations (run 24)
     - Violations (run 23)
   * - 0
     - 50.0
     - 92,969
     - 92,977
   * - 1
     - 82.9
     - 18,085
     - 17,981
   * - 2
     - 61.2
     - 15,148
     - 15,056
   * - 3
     - 40.2
     - 1,676
     - 1,714
   * - 4
     - 15.5
     - 347
     - 366

The router's own figure stayed under 48 GB (``peak = 47805.22 (MB)``
after iteration 0); the process's resident size was 45 to 46 GB with 5
to 12 GB swapped, from ``/proc`` once a minute. Iterations 0, 1 and 2 took
50, 83 and 61 minutes against run 23's 42, 62 and 53, on 12.5 to 13.2 of the 14
threads (cpu time over elapsed time): the same flow at the same thread
count took a sixth to a third longer on this session's machine. Iteration 0 left 92,969 violations against run 23's 92,977: a
route of the same global-routed figures does not repeat exactly, as
between runs 22 and 23.

State when the session's work was landed
----------------------------------------

At 23:08 UTC the router was in iteration 5, with snapshots after
iterations 3 and 4 under ``route_snapshots/start_00`` in the build folder
(``/var/cache`` only); the stage had not written its database, so the
new limit at iteration 8, the marker report that the ECO stage reads and
the ECO stage's route of the markers' nets have not been seen to work on
this block. The ECO stage's reading of the report was tried only in a
scratch copy on a two-line report (it finds the nets of a marker, and
stops on a marker without its line of sources).

If that folder is on the next machine, ``make route`` goes on from the
newest snapshot as a new start. In the router's source, a database with
routed nets turns the rip-up-all iterations 0 to 2 into incremental
ones, which route only what is not routed, so a restart should not pay
for three full passes again; how long that takes on this block has not
been measured. If the folder is gone, the flow runs again from an empty
folder: about 70 minutes to global routing and five hours of detailed
routing to iteration 8 at 14 threads on this session's machine, which
leaves little of a session for the ECO stage, the final stage and
sign-off.
