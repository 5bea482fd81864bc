ECO stage in one start: repeaters for slew, known DRT-1231 pins
===============================================================

Run 27 takes up run 25's build folder again at the route stage's
finished database (``5_2_route.odb``, RTL of 28e8814, flow of 203d3e7 up
to the route stage). Only the ECO stage changed, so only it ran, at
``THREADS=14`` with 70 GB of swap.

Changes to the ECO stage
------------------------

* Clock leaves. Run 26's timing group found 8 register clock pins at
  164.2 ps of slew at TT against 60 ps. They share the leaf
  ``clknet_leaf_2_engine_clk_regs``, a BUFx8 at (109, 170) um that drives
  17 loads, 8 of them about 40 um away behind 5.3 kOhm of M2 to M4 wire.
  The slew there is set by the wire, so it reads nearly the same at SS
  (169.6 ps) as at TT (164.2 ps), where a cell-driven leaf reads about 0.8
  of its SS figure (55.1 against 70.3 ps on the next worst pin). The
  stage now puts a repeater halfway between the leaf buffer and the far
  loads of every leaf with a clock pin over 75 ps at SS (c2f0ac9).
* Slew. ``repair_design`` left one pin over the limit in run 26, an SE pin
  at the far end of a scan enable net from a BUFx16f. The stage now reads
  the slew violators after ``repair_design`` and gives each of their nets
  the same halfway repeater.
* A threshold swap keeps the cell's wires, since the three flavours of
  an ASAP7 cell differ only in their implant layers (checked on the LEF
  of four cells). 3,217 nets were routed again, against 3,410 in run 26.
* New cells are connected to the supplies (``global_connect``) before the
  router reads them, as in the route stage.
* The three pins on which run 26's router stopped (DRT-1231) have their
  nets' wires taken out before the router starts (fe3484b).

What the repairs did (``logs/5_3_eco.log``)::

    eco: eco_clock_repeater1 on clknet_leaf_2_engine_clk_regs drives 8 of 17 loads, 44.7 um from the driver to the farthest
    [INFO RSZ-0038] Inserted 492 buffers in 272 nets.
    eco: eco_slew_repeater2 on net22586 drives 8 of 28 loads, 104.0 um from the driver to the farthest
    engine/entry_records_bits[211]$_DFF_P_/SI  320.00  314.87    5.13 (MET)
    worst slack max -76.8
        final |       0 |     123 |       60 |      3 |    33 |    +0.0% |   15.299 | ...
    hold repair against constraints/shift.sdc
    worst slack min -13.6
    [INFO RSZ-0032] Inserted 73 hold buffers.
    hold repair against constraints/func.sdc
    worst slack min -34.6
    [INFO RSZ-0032] Inserted 8 hold buffers.
    eco: 3217 nets routed again

The worst slew after the repairs is 314.9 ps against 320, where run 26
left 359.95 ps. The functional hold figure before its repair is worse
than in run 26 (-34.6 against -21.0 ps), which was not traced; the repair
closes it to its margin by its own estimate with the same 8 buffers.

Two attempts that were stopped
------------------------------

The stage was started twice before the run that finished. The first
start (12:50) was stopped at 13:08 once a scratch test of its pin access
step, on the route stage's database, showed that it counted SRAM pins.
The second start ran pin access in a session of its own before the
router and took out the wires of every net with a standard
cell pin that had no preferred access point. On the route stage's own
database that session found 1,858 pins without one, all of them SRAM
pins, which never get one; counted on standard cells only, the stage's
database before the router had none (0 of 592,255). The router then
stopped on the first of run 26's three pins again
(``merge/source_r.queue.slots\[994\]$_DFF_P_/SE``, a tenth into its
pass), so a missing preferred access point does not predict the stop.
In the router's source, DRT-1231 is raised when none of a pin's access
points lies inside the worker's routing box, which depends on the
tiling as much as on the pin. The step was taken out and the three known
pins were listed instead (fe3484b); the start was stopped at 13:51.

A scratch session read the database that the router would start from
(written for the pin access session) and ran the router's checker on two
tenths of the block: 296 and 213 markers, as on the route stage's own
database (313 in the same tenth). So the markers that the incremental
pass reports below are made by the pass itself, not found in the
database that it starts from.

One start through the incremental pass
--------------------------------------

The stage of fe3484b ran from 13:52. The router did not stop, and its
incremental pass took 2,521 s::

    eco: wires of net10100 on merge/source_r.queue.slots\[994\]$_DFF_P_/SE taken out
    eco: wires of net9915 on engine/flight_returns\[13\]$_SDFF_PP0_/SE taken out
    eco: wires of net10130 on merge/frame_candidate\[877\]$_DFF_P_/SE taken out
    [INFO DRT-0199]   Number of violations = 52394.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing    33005   6974      0   1171      0    270      0     35      0     25      0      1
    Short                0   1612    114   1749     24    956     49    359      8    300      1      1
    eolKeepOut           0   1308      0    951      0    882      0    162      0     90      0      3
    eco: incremental pass, 52394 markers, 2521 s

So one attempt makes about 52,000 markers, and run 26's 103,303 held the
markers of its stopped attempts as well. Most are M1 spacing at pins,
with no M1 wire in the block, which points at the new routes' M1 via
landings beside the old routes' ones; that was not checked marker by
marker.

Marker passes
-------------

The passes around markers, each on tiles shifted from the last
(``eco: marker pass`` lines)::

    eco: marker pass 0, 7604 markers, 3829 s
    eco: marker pass 1, 377 markers, 1771 s
    eco: marker pass 2, 128 markers, 447 s
    eco: marker pass 3, 112 markers, 310 s
    eco: marker pass 4, 104 markers, 262 s
    eco: marker pass 5, 102 markers, 291 s
    eco: marker pass 6, 100 markers, 289 s
    eco: marker pass 7, 88 markers, 159 s
    eco: 88 markers left after the route
    [INFO ANT-0001] Found 0 pin violations.

The stage ended at about 16:58 after ``ROUTE_END_ITER`` (8) marker
passes, 3 hours 6 minutes after its start, with 88 markers (83 spacing
and 3 shorts on M2, 2 spacing on M3, ``reports/eco_drc.rpt``) against the
route stage's 55, and no antenna violation. The last passes gain a few
markers each, as the route stage's last iterations did.

A stepped route cannot be saved part way and taken up later in the same
session. On the flow's small example block, with every fifth net's wires
taken out, the incremental pass left 49 markers; after ``drt::step_end``
and a new ``detailed_route -single_step_dr`` in the same session a
marker pass still read 49, while a new session on the written database
found 42 again in its incremental pass and cleared them in one marker
pass.

The final stage and the GDS ran on the ECO stage's database from 17:15
to 17:24. The final stage's own extraction and report
(``logs/6_final.log``)::

    worst slack max -73.0
    worst slack min 5.0
    tns max -2124.1
    engine/hole_update.field_kind[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1274.7 1347.7  -73.0 (VIOLATED)
    engine/hole_update.handle_kind[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1277.1 1348.5  -71.4 (VIOLATED)
    engine/h_park_kind[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1277.4 1348.4  -71.1 (VIOLATED)

So the ECO repair's +15.3 ps on placement estimates of the changed nets
came back to -73.0 ps once they were routed and extracted, on the same
engine paths (the repair's last worst endpoint was
``engine/h_park_kind[0]``), and TNS grew from -1.27 to -2.12 ns. The
estimate does not judge the repair; the paths' routed wires and the
repair's moves on them were not read. No sign-off run was made on this
layout, so its hold, slew, clock-pin slew and layout figures are not
known.

Not run: the sign-off command on the ECO-repaired layout, the views, and
the project's own scripts on a routed database. The stage's two loops
that take out a pin's net wires (known pins and the DRT-1231 retry)
repeat seven lines; they were left as they are, so that this run's ECO
database stays current for the next stages.
