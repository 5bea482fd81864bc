Detailed route on a new machine, and the ECO stage tried on a snapshot
======================================================================

The build folder of run 24 was not on the machine at the start of this
session, so run 25 took the RTL of 28e8814 from an empty build folder once
more, at ``THREADS=14`` with 70 GB of swap (two files under
``/var/cache``), with the flow of 203d3e7. Against run 24's flow it
changes two things that do not touch the layout: the grid stage's comment
now says where the M7 straps are cut back, and the route stage keeps the
router's finished database and marker report beside its snapshots
(``route_snapshots/start_NN/routed.odb`` and ``route_drc.rpt``), so that
a stage stopped after the router, in the antenna check, the fillers or the
write, takes them up again instead of routing again. The router writes no
snapshot after its last iteration (``FlexDR::main`` breaks out of its
loop before the snapshot is written), so before this change such a stop
would have cost the whole route. The change was seen to work only in a
scratch copy with stubbed OpenROAD commands: a first start routes and
keeps both files, a second takes them, and a start with the report missing
routes again.

The route stage's commands after the router (``check_antennas`` and
``place_fillers``) were run once on the global-routed database in a
scratch session, since no route stage had yet reached them on this block:
no antenna violation on the unrouted database and 210,056 fillers placed,
in 1.6 minutes.

Stages up to global routing
---------------------------

The host's cores are the same kind as before (Xeon at 2.60 GHz, 15 cores),
but the stages ran faster: synthesis took 96 seconds and the whole flow to
the global-routed database 51 minutes (23:31 to 00:22 UTC), against 70 in
run 24 and 49 in run 23. Every figure equals runs 22 to 24: synthesis
20,878.7 um²; placed WNS -33.7 ps, TNS -3,763.3 ps, 52%; 1,352 leaf-gate
copies; chains restitched, 2,078 of 30,764 hops between leaf clock nets
(20,483 before); 10,309 hold buffers at the tree (functional hold -22.6 ps
left, RSZ-0064), 962 in shift (+14.9 ps); at global routing 304 setup
buffers, 1,165 hold buffers, WNS -3.4 ps, TNS -21.8 ps, hold +12.0 ps,
55%, 1,499,595 um of wire and no overflow (M2 38.95%, M3 39.16%). The
global-routed database's SHA-256 is
``30d4621f7f26cc3aa2d56ff5cca25c3538d3a56266e72c1e963f1d6cd602f0d6``, a
third value for the same figures.

The ECO stage on the snapshot after iteration 0
-----------------------------------------------

The ECO stage (``flow/eco.tcl``) had never run on this block. Its script
was run in a scratch session, beside the router at one thread, on a copy
of the router's snapshot after iteration 0 (``drt_iter0.odb``: every net
routed, 93,412 markers), with an empty marker report and with
``detailed_route`` and ``write_db`` replaced by procedures that only
print, so that everything but the ECO route itself ran (20 minutes). Its
lines::

    [INFO RSZ-0034] Found 286 slew violations.
    [INFO RSZ-0038] Inserted 486 buffers in 281 nets.
    merge/frame_candidate[342]$_DFF_P_/SI  320.00  352.88  -32.88 (VIOLATED)
    setup repair against constraints/func.sdc
    worst slack max -70.0
    tns max -1850.9
    [INFO RSZ-0094] Found 253 endpoints with setup violations.
        final |       0 |     115 |        2 |     11 |    30 |    +0.0% |   10.217 | ...
    hold repair against constraints/shift.sdc
    worst slack min -6.0
    [INFO RSZ-0032] Inserted 916 hold buffers.
    hold repair against constraints/func.sdc
    worst slack min 7.6
    [INFO RSZ-0032] Inserted 26 hold buffers.
    eco: 0 route markers, 0 signal nets in them
    eco: 2965 nets routed again

So on the first extracted parasitics of the routed block, setup at SS
reads -70.0 ps (TNS -1.85 ns, 253 endpoints), against -3.4 ps on the
global route's estimate, and the setup repair closes it by sizing and
threshold swaps (115 resized, 77 of them to a faster flavour), 30 pin
swaps, 11 clones and 2 buffers, to +10.2 ps by its own estimate. Shift
hold reads -6.0 ps with 902 endpoints under the 15 ps margin, against
+14.9 ps on estimates. One slew violation on a scan input is left after
``repair_design``.

Three weaknesses of the stage show here, none of them fixed in this run:

* the repairs run with no parasitics source (``EST-0027``, "no estimated
  parasitics"), so a net that a repair creates or changes is timed with
  no wire until the final stage extracts the rerouted block; the repair's
  +10.2 ps is therefore an estimate without the new wires;
* each mode change clears the timer and reads the SPEF written before
  the repairs, so for the hold repairs the nets that the earlier repairs
  changed carry stale parasitics (1,001 ``STA-1651`` lines, "not
  connected to net", before the message limit);
* ``repair_design`` leaves a scan input at 352.9 ps against Liberty's
  320 ps limit.

The final stage's extraction after the ECO route is what judges the
result; the ECO route itself (the router started again on a routed
database) did not run here.

Detailed route
--------------

The route stage ran from 00:22 UTC at 14 threads, with only the scratch
sessions above beside it. Pin access took 5.4 minutes (626 unique
instances). Figures from the router's log (``DRT-0199``, ``DRT-0267``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Minutes
     - Violations (run 25)
     - Violations (run 23)
   * - 0
     - 44.6
     - 93,412
     - 92,977
   * - 1
     - 64.4
     - 17,855
     - 17,981
   * - 2
     - 53.5
     - 15,440
     - 15,056
   * - 3
     - 37.6
     - 1,862
     - 1,714
   * - 4
     - 13.8
     - 371
     - 366
   * - 5
     - 6.3
     - 169
     - 177
   * - 6
     - 5.0
     - 115
     - 92
   * - 7
     - 3.9
     - 69
     - 72
   * - 8 (guide tiles)
     - 2.1
     - 55
     - 66

The router ended after iteration 8, as ``ROUTE_END_ITER`` sets, in 3
hours 52 minutes (``DRT-0198`` at 04:20 UTC): 55 markers, 47 metal
spacing and 1 short on M2 and 7 metal spacing on M3, each with its line
of sources in ``route_drc.rpt``; 1,202,102 um of wire (M2 225,453, M3
432,731, M4 306,607, M5 141,036, M6 86,463, M7 9,810 um) and 1,906,601
vias. The antenna check on the routed wires found no violation, and
210,056 fillers were placed. The router's own peak was 47.75 GB; its
process reached 58.3 GB resident and swapped together (45.6 + 12.7 GB at
02:16, from ``/proc`` once a minute), within the route stage's
requirement of 60 GB.

Contrary to the route stage's comment, this router did write a snapshot
after its last iteration (``drt_iter8.odb``, beside ``routed.odb``). The
kept database still spares a stopped stage the router's restart, which
would take the snapshot as a new start and pass over every net again.

The routed block, and its worst paths
-------------------------------------

.. image:: run25_routed_paths.png

The routed database (``5_2_route.odb``), standard cells coloured by unit
as in the earlier pictures, with each class's worst setup path at SS on
the parasitics that the ECO stage extracted from it before its repairs
(``make picture PICTURE_DB=build/cartagena_rsm/5_2_route.odb
PICTURE_SPEF=build/cartagena_rsm/5_3_eco.spef``). The classes' worst
slack (``worst_paths``)::

    engine -76.8 ps, merge -25.2 ps, frame_path -9.3 ps, park_out 6.5 ps,
    clock_gates 9.8 ps, ingress_b 15.7 ps, ingress_a 23.5 ps, ports 74.5 ps,
    replay_port 84.0 ps, registers 200.0 ps, top 519.1 ps, ring_node 804.3 ps

The engine's worst path runs from ``hole_update.branch_fresh`` through
seven cells to ``flight_dirty[3]``; the merge's from the frame path's
``egress.stall`` through a chain of load-splitting buffers to
``frame_beat[32]``.

The ECO stage on the finished route
-----------------------------------

``make final`` went on from the route stage into the ECO stage at 04:21
UTC. Its lines on the routed database, before its own route::

    [INFO RSZ-0038] Inserted 479 buffers in 272 nets.
    setup repair against constraints/func.sdc
    worst slack max -76.8
    tns max -1341.8
    [INFO RSZ-0094] Found 167 endpoints with setup violations.
        final |       0 |     126 |        2 |      9 |    39 |    +0.0% |   10.128 | ...
    hold repair against constraints/shift.sdc
    worst slack min -6.3
    [INFO RSZ-0032] Inserted 940 hold buffers.

The finished route reads -76.8 ps (TNS -1.34 ns, 167 endpoints) at SS on
its own extraction, close to the snapshot after iteration 0, and the
repair reaches +10.1 ps by its estimate with 126 resized cells (85 of them
threshold swaps), 39 pin swaps, 9 clones and 2 buffers.

The functional hold repair that follows read +6.7 ps and added 27
buffers. The stage then took out the wires of 3,058 nets: those of every
new, resized or moved cell, and the 53 signal nets named in the route's
55 markers. Its router, started on the routed database, took 6.8 minutes
for pin access (632 unique instances) and began its iteration 0 at about
04:42 UTC::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:04:11, memory = 34394.96 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:09:47, memory = 47172.64 (MB).

On a database with routed nets the router turns its first three
iterations into incremental ones, which route only the nets without
wires, and run 24's record expected them to be quick. They are not: a
worker is made for every tile of the block as in a full iteration, and
the process grows to the same 47 GB within the first fifth, at about five
minutes a tenth. Three such passes cost about two and a half hours before
the repair iterations begin, however few nets are open, so the ECO
stage's route as written costs more than half of a first detailed route.
That is the next thing to change: the repair needs a route of the open
nets that does not pass over every tile three times.

State when the session's work was landed
----------------------------------------

The ECO stage's router was in its first incremental pass when the work
was landed, so the ECO stage did not finish. The build folder holds the routed database
(``5_2_route.odb``, and ``route_snapshots/start_00/routed.odb`` with its
marker report) only on this host. What did not run in run 25: the ECO
route of the changed and marked nets, the final stage's extraction of the
routed block, the views, the picture of the routed block and every
layout, timing and logic check of the sign-off command.
