A second detailed route of the same flow, and the worst-path picture
====================================================================

The build folder of run 22 was not on the machine at the start of this
session, so run 23 took the RTL of 28e8814 with the flow of fdae320 (the
same as run 22's, d42dca9, for every stage up to the route) from an empty
build folder, at ``THREADS=14``, with 70 GB of swap (two files under
``/var/cache``).

Stages up to global routing
---------------------------

Every figure up to global routing equals run 22's: synthesis 20,878.7 um²;
placed WNS -33.7 ps, TNS -3,763.3 ps, 52%; 1,352 leaf-gate copies at the
tree; 962 shift hold buffers, shift hold +14.9 ps; at global routing 304
setup buffers (4 to split loads), 1,165 hold buffers, then WNS -3.4 ps,
TNS -21.8 ps, hold +12.0 ps, 55%, wire length 1,499,595 um. The stages
from an empty folder to global routing took 49 minutes (07:32 to 08:20
UTC). The global-routed database's SHA-256 is
``b813730d6d825fc3ead56f8df6f969535c24172a2441666daaba4fbe3bdfbd47``
(run 22's was not recorded), so a later rebuild can tell whether the
route snapshots that are keyed to it still apply.

Detailed route
--------------

The route stage ran alone from 10:03 at 14 threads. Pin access took 5.3
minutes. Figures from the router's log (``DRT-0199``, ``DRT-0267``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Minutes
     - Violations (run 23)
     - Violations (run 22)
   * - 0
     - 42.3
     - 92,977
     - 93,619
   * - 1
     - 62.2
     - 17,981
     - 18,108
   * - 2
     - 53.3
     - 15,056
     - 15,498
   * - 3
     - 37.6
     - 1,714
     - 1,585
   * - 4
     - 12.8
     - 366
     - 310
   * - 5
     - 5.4
     - 177
     - 139
   * - 6
     - 4.2
     - 92
     - 80
   * - 7 (guide tiles)
     - 3.7
     - 72
     - 57
   * - 8 (guide tiles)
     - 2.7
     - 66
     - 57
   * - 9 (guide tiles)
     - 2.8
     - 66
     -
   * - 10 (guide tiles)
     - 2.7
     - 66
     -

The router's own peak was 47.6 GB (``peak = 47584.72 (MB)``). Iteration
0 took 42 minutes against run 22's 54, with less of the process in swap
at its end (45.2 GB resident, 8.2 GB swapped at 10:52). The two runs'
global-routed stages give the same figures, but the detailed routes
differ from iteration 0 on (92,977 against 93,619 violations), so either
the two global-routed databases differ in something that the stage
figures do not show, or the router at 14 threads does not repeat; this
was not settled.

Iteration 11, the first on stubborn tiles, began at about 13:59 with 66
violations. As in run 22, the process's swapped size grew by about 3 GB a
minute (from ``/proc``, resident + swapped)::

    14:18:47  43.6 + 20.2 GB
    14:19:47  43.2 + 23.1 GB
    14:20:47  42.7 + 26.2 GB

The route was stopped at 14:22, to land the session's work, with the
snapshot after iteration 10 (66 violations) on disk. The route is not
finished; no marker report of iteration 10 was read by kind here. The
stubborn-tiles iteration's growth is now seen in both runs, at 57 and 66
markers: the flow's route cannot end while the router enters that
iteration with markers left, so the next route needs either a router
limit of ``-droute_end_iter 10`` with the last markers repaired in the
ECO stage, or a cause for the growth.

Worst-path picture
------------------

``make picture`` (new here) runs ``flow/worst_paths.tcl`` and
``flow/picture.py`` on a database. Both scripts were first run here, on
the global-routed database with the global route's estimate in place of
extracted parasitics (``PICTURE_SPEF`` empty). The first runs failed
twice, on a PathEnd method that OpenSTA does not have and on instance
names whose brackets the database keeps escaped; both were fixed. The
classes and their worst setup slack at SS on that estimate::

    worst_paths: engine -3.4 ps, 18 instances
    worst_paths: merge 9.1 ps, 24 instances
    worst_paths: frame_path 9.5 ps, 26 instances
    worst_paths: ingress_b 10.8 ps, 20 instances
    worst_paths: clock_gates 11.3 ps, 16 instances
    worst_paths: ingress_a 11.5 ps, 24 instances
    worst_paths: park_out 17.8 ps, 8 instances
    worst_paths: replay_port 82.5 ps, 10 instances
    worst_paths: top 95.5 ps, 3 instances
    worst_paths: registers 176.2 ps, 14 instances
    worst_paths: ring_node 779.5 ps, 4 instances

In that run output ports were classed as ``top``; the port test was
changed to the pin's ``is_top_level_port`` and run again on the same
database, which gives ``ports 95.5 ps, 3 instances`` (park_tdata[218])
and ``top 500.5 ps, 7 instances`` (core_hold), the other classes as
above. ``runs/run23_global_route_paths.png`` is the picture of
that run: cells coloured by unit, a black line through the cells of each
class's worst path and a square at its endpoint. Long straight lines are
hops to and from port buffers at the die's edge.
