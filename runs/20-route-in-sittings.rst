Detailed routing in sittings, and the M7 pin shorts
===================================================

Run 20 took the RTL of f9abe92 (the late-verdict fix) with the chains
restitched after the tree and the third tree rework, which had never run
together, from an empty synthesis to global routing at 6cce191 with
``THREADS=12``. Its route stage ran at fdec9da, the first with router
snapshots. It was stopped after two of the router's iterations, when run 21
needed the machine, and it found 46 errors on M7 that no iteration can clear.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Ended (UTC)
   * - synthesis
     - 157,445 cells, 20,927 um² (as run 19)
     - 19:17
   * - placed
     - WNS -67.2 ps, TNS -3.59 ns, 52% (as run 19)
     - 19:30
   * - clock tree, setup repair, functional hold
     - core_clk sinks 287.3 to 366.5 ps on placement estimates, rx_a_clk
       and rx_b_clk at most 229.7 and 258.3 ps before the balancing
       buffers; chains restitched, 2,076 of 30,762 hops between leaf
       nets (20,496 before); WNS -15.6 ps at one endpoint
       (``replay_gate.gate/ENA``), 10,541 hold buffers, functional hold
       -15.1 ps (RSZ-0064); 54%
     - 19:55
   * - shift hold
     - 1,516 buffers, +14.8 ps; 55%
     - 19:58
   * - global route
     - 0 overflow, 1,489,791 um; 629 hold buffers, functional hold
       +12.8 ps; WNS -72.9 ps, TNS -14.7 ns; 55%
     - 20:19
   * - detailed route, 12 threads
     - pin access 8.9 minutes; iteration 0 56.2 minutes, 93,452
       violations; iteration 1 83.6 minutes, 18,085 violations; stopped
       as iteration 2 began
     - 22:51

The three repairs added 12,686 hold buffers, against 27,390 in run 15, so
the router read 167,663 instances instead of 181,684 and finished pin
access and its first iteration in 8.9 and 56.2 minutes, against 11.8 and
89.8 in run 15. Iteration 1 shared the machine with run 21's stages before
routing and a bench job, so its time is not comparable.

Slack at global routing
-----------------------

Failing endpoints by unit, from ``find_timing_paths`` on the global-routed
database with global-routing parasitics, the functional SDC and
propagated clocks:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Worst endpoint
   * - frame path
     - 502
     - -72.9
     - ``slots.carry_protocol[0]``
   * - registers' root clock gate enable
     - 1
     - -71.6
     - ``registers_gate.gate/ENA``
   * - ingress_b
     - 73
     - -60.7
     - ``rx.skid[266]``
   * - merge
     - 57
     - -52.7
     - ``frame_beat[184]``
   * - engine
     - 116
     - -32.4
     - ``hole_update.forward_from[30]``
   * - ingress_a
     - 42
     - -15.5
     - ``aligner.lane_rotation[8]``
   * - park_out
     - 1
     - -10.3
     - ``park_tdata[91]``

The root gate's enable comes from a register at the end of the tree, about
300 ps after the gate's own clock, so its check loses the whole insertion
delay. Run 15 at the same stage read -83.3 ps and -27.5 ns.

Router snapshots
----------------

The router writes its database after each iteration when its debug group
``snapshot`` is on (``set_debug_level DRT snapshot 1`` and
``detailed_route_debug -snapshot_dir``), under a temporary name that it
renames once the file is whole. Started on a database that already holds
wires, it takes them as given: its first three iterations, which would
otherwise reroute every net, pass over the routed nets, find the markers
again, and the repair iterations go on from there. On the flow's small
example block of the same kit, iteration 0 left 63 markers, the restart
from that snapshot found 49 and cleared them all, and its wire length and
via count matched the snapshot's. The route stage now keeps the two newest
snapshots of each start under ``route_snapshots``, keyed by the hash of the
global-routed database, and a new start takes the newest one.

Here each snapshot was 273 MB.

Router's memory
---------------

.. list-table::
   :header-rows: 1

   * - Point
     - Router's figure (GB)
     - Resident + swapped, from /proc (GB)
   * - end of pin access
     - 1.9
     - 1.9
   * - 20% of iteration 0
     - 33.8
     -
   * - end of iteration 0
     - 47.3 (peak 47.4)
     - 46.4 + 0.9
   * - 80% of iteration 1
     - 41.0
     - 40.6 + 16.4 = 57.0, the run's peak
   * - end of iteration 1
     - 41.4 (peak 47.5)
     -

The 57.0 GB peak came while run 21's stages and a bench job shared the
machine, which pushed more of the router into swap; the router's own peak
stayed at 47.5 GB. ROUTE_MEMORY_GB stays at 60.

Errors on M7
------------

The router's table of violations by layer, after iterations 0 and 1::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      207   9907      0  11472      0   1508      0     92      0     34      0     12
    Short                0   7943    309   4906     89   1039     35    118     15    113      1     34
    eolKeepOut           0  24399      0   4037      0   2514      0    177      0     24      0      0

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M7
    Metal Spacing      108   2351      0   3327      0    232      0      9      0     12
    Short                0   1081     28    509      0    169      0      4      0     34
    eolKeepOut           0   6105      0    762      0    509      0     42      0      0

Every other class fell by a factor of three to eight in iteration 1, but
the 34 shorts and 12 spacing errors on M7 did not change. The grid stage
draws the M7 straps with ``-extend_to_boundary`` and makes the supply pins
at their ends, on the die's edge. Pin placement runs in the floorplan
stage, before the grid exists, and put 323 signal pins on M7 along the
south edge and 61 along the north edge. A scan of the global-routed
database found 213 signal pin positions within 80 nm of a strap, many of
them under it::

    ('park_tdata[135]', 123.648, 'VSS', 123.388, 123.932, -0.284)
    ('park_tdata[137]', 124.032, 'VDD', 124.06, 124.604, -0.004)

Both shapes are fixed, so no iteration can clear them, and the router would
have spent its remaining iterations on them. Since 15f195c the route stage
stops each M7 strap at the core's edge (2.16 um inside the die) and makes
the strap over its whole length its net's pin, as the abstract shows it.
On run 21's global-routed database that leaves no signal pin within 80 nm
of a supply shape on M7. The grid stage still draws the straps to the
edge, since changing it would have restarted run 21 from the grid.

Trial of the later stages on a snapshot
---------------------------------------

The snapshot after iteration 1 (18,085 violations, the M7 straps still
to the edge) stood in for the ECO stage's output in a scratch build, so
that the final stage, the GDS and the sign-off command's timing group
could be tried on a routed database before a finished route exists. None
of these figures is a sign-off figure of the block.

- ``flow/final.tcl`` ran in 6 minutes and reported setup +112.4 ps. The
  stage extracted and wrote the SPEF but never read it back, so its timer
  had no wire load. Since bf607ad it reads the SPEF for both corners.
- ``flow/gds.py`` wrote the 240 MB GDS in 2 minutes, with the three SRAM
  cells empty, since the kit has no layout for them.
- ``signoff run --only timing -j 1`` took about 25 minutes for the
  extraction at three corners and the slack, electrical, parasitics and
  corners checks::

      FAIL  electrical   7 of 13 items passed, 1476 s
              fail slew/func/SS: 912 pins over; worst engine/decision[51]$_DFF_P_/D 0.3998 ns (at most 0.32), engine/_28769_/Y 0.3942 ns (at most 0.32)
              fail slew/func/FF: 81 pins over; worst ingress_b/_46473__split17/SE 0.3747 ns (at most 0.32), ingress_b/_46473__split16/SE 0.3739 ns (at most 0.32)
      PASS  parasitics   3 of 3 items passed, 1481 s
      PASS  corners      11 of 11 items passed, 1482 s
      OPEN  slack        35 of 36 items passed, 1483 s
              fail setup/func/SS: -0.091471 ns (at least 0), frame_path/load_phase[1]$_DFFE_PP_/QN to frame_path/slots.carry_protocol[0]$_SDFF_PP0_/D; 761 of 63951 endpoints miss, by 16.84 ns in all

  The rest of the group took another 49 minutes, most of it in the
  timer's audit of the functional mode at SS::

      PASS  exceptions   3 of 3 items passed, 4442 s
      FAIL  clocks       19 of 20 items passed, 4442 s
              fail pending/*: nothing fails under the pending row cartagena_rsm:clocks: remove the row
      PASS  constrained  19 of 19 items passed, 4442 s
      PASS  sdc          23 of 23 items passed, 4443 s
      figures: period_ns=1.024 setup_slack_ns=-0.091471 hold_slack_ns=0.001704 ...

  The sign-off clock check passes on this tree: it judges edges and port
  arrival, not the plan's 350 ps insertion, which the project's own tree
  check measures. Its pending row was removed, and the insertion miss
  stays under ``clock_tree``.
  Hold passed in both modes at all three corners before any ECO repair,
  by 1.7 ps at its worst.
  Setup at SS read -91.5 ps against -72.9 ps at global routing. The worst
  path leaves ``load_phase[1]``, whose branch carries three of the tree
  stage's delay buffers and clocks it 73 ps after the capturing register,
  and fans out through eleven buffers to the slot logic. The slew misses
  lie on the scan enable's split nets and in the engine, and the ECO
  stage had no slew repair, so since bf607ad it runs ``repair_design`` on
  extracted parasitics ahead of setup repair.

- The ECO stage's repair part, run alone on the same snapshot, stopped
  at once: its mode loader sourced the settings inside a procedure, where
  the setup's variables are not visible (``can't read "platform"``).
  Since 7127708 it reads them at the global level. Run again, its timer
  read ``worst slack max -90.5`` and ``tns max -16300.0`` in functional
  mode, against sign-off's -91.5 ps and -16.84 ns, and ``repair_design``
  on the extracted parasitics found 290 slew violations with its 10%
  margin, inserted 488 buffers, resized 62 cells and left one scan input
  over the limit by 30 ps. Setup repair on 971 endpoints was still running
  when this record was written; its log is
  ``logs/eco_trial.log`` in the scratch build, and its result is not
  known here.

Not done
--------

The route was not finished, so there is no extracted timing, DRC, or
routed picture from this run. Run 15's first iteration shows the same
errors in its table (35 shorts and 14 spacing errors on M7).
