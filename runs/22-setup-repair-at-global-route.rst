Setup repair at global routing, and a detailed route alone on the host
======================================================================

The build folder of run 21 was not on the machine at the start of this
session, so run 22 took the RTL of 28e8814 (the same as run 21) from an
empty synthesis with ``THREADS=14``, alone on the host with 40 GB of swap.
Its flow differs from run 21's in three ways:

- The global-route stage repairs setup (``ROUTE_SETUP_REPAIR=1``, d42dca9).
  Run 21 read -28.2 ps after the tree stage's repair and -125.6 ps at
  global routing, whose wire estimate is the first to show the long wires'
  resistance; a repair there is rerouted before the detailed route.
- The grid stage was meant to stop the M7 straps at the core's edge
  (0de5235, ``-extend_to_boundary`` taken off). It does not: pdngen still
  runs them out to the die's edge, since M7 carries the grid's pins, and
  the route stage cut 52 of them back (``route: 52 M7 straps stopped at
  the core's edge``), as it has done since 15f195c. The grid stage's
  comment that says otherwise is corrected when the grid is next rebuilt.
- The tree stage removes the builder's balancing buffers with the same
  procedure as its other buffer removals (no change in result: 139
  balancing buffers removed, as in run 21).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Ended (UTC)
   * - synthesis
     - 20,879 um² (as run 21)
     - 01:07
   * - placed
     - WNS -33.7 ps, TNS -3.76 ns, 52% (as run 21)
     - 01:15
   * - clock tree, setup repair, functional hold
     - WNS -28.2 ps, 10,309 hold buffers, functional hold -22.6 ps
       (RSZ-0064); 54% (as run 21)
     - 01:34
   * - shift hold
     - 962 buffers, +14.9 ps
     - 01:37
   * - global route
     - 0 overflow, 1,499,595 um before the repair; repair_design 543
       buffers on 242 nets (241 slew and 21 capacitance misses); setup
       repair 1,217 endpoints from -126.0 ps to +10.2 ps; 1,165 hold
       buffers; then WNS -3.4 ps, TNS -21.8 ps, hold +12.0 ps; 55%
     - 02:08

The setup repair at global routing (``repair_timing -setup -setup_margin
10 -repair_tns 100``) took about 5 minutes::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -125.958 |    -9244.9 |   -20960.7 |   1217 | engine/h_park_kind\[0\]$_DFF_P_/D
    1600* |       4 |     347 |      304 |      6 |    49 |    +0.1% |   -3.056 |       -3.1 |       -3.1 |   1217 | frame_path/slots.carry_complement\[3\]$_SDFF_PP0_/D
    final |       4 |     377 |      304 |      6 |    49 |    +0.1% |   10.248 |        0.0 |        0.0 |      0 | engine/hole_update.branch_park$_DFF_P_/D
    [INFO RSZ-0045] Inserted 304 buffers, 4 to split loads.
    [INFO RSZ-0051] Resized 377 instances: 93 up, 0 up match, 0 down, 284 VT

It cost 0.1% of area: 284 of its 377 resizes are Vt swaps. The hold
repair after it (1,050 endpoints, worst -25.1 ps at an SRAM write-data pin)
took about 25 minutes and left setup at -3.4 ps (TNS -21.8 ps): the 10 ps
setup margin was not quite enough for the hold buffers that followed.

Detailed route
--------------

The route stage started at 02:08 with nothing else on the host, at 14
threads, with 47 GB of memory and 40 GB of swap (``route: memory and
swap 87.2 GB, required 60 GB``). It read 159,156 placed instances with
the fillers still out, and pin access took 5.9 minutes. The resident and swapped sizes below come from
``/proc`` once a minute.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Ended (UTC)
     - Minutes
     - Violations
     - Router's memory (GB)
     - Resident + swapped (GB)
   * - 0
     - 03:09
     - 54.0
     - 93,619
     - 47.2, peak 47.8
     - 48.5 + 9.1 (03:11)
   * - 1
     - 04:25
     - 75.7
     - 18,108
     - 42.3
     - 46.7 + 13.3 (04:34)
   * - 2
     - 05:30
     - 64.7
     - 15,498
     - 42.0
     - 47.2 + 11.1 (05:31)
   * - 3
     - 06:20
     - 50.0
     - 1,585
     - 42.7
     - 47.2 + 10.9 (06:09)
   * - 4
     - 06:36
     - 16.0
     - 310
     - 42.3
     -
   * - 5
     - 06:43
     - 6.8
     - 139
     - 42.1
     -
   * - 6
     - 06:48
     - 5.0
     - 80
     - 42.1
     -
   * - 7 (guide tiles)
     - 06:51
     - 3.5
     - 57
     - 41.9
     -
   * - 8 (guide tiles)
     - 06:54
     - 2.6
     - 57
     - 41.8
     -

The first half of iteration 0 took 17 minutes and the second half 37: the
router's resident size passed the host's memory at about 70% of it and
the rest went to swap. Run 20 took 56.2 and 83.6 minutes for the same two
iterations at 12 threads with other work on the host.

No violation is left on M7 after either iteration, against 34 shorts and
12 spacing errors in run 20 (the straps cut back at the core's edge).
After iteration 1::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    310      0     68      0      2      0      2
    EOL                  0   1081      0    221      0    153      0     11      0      0      0
    Metal Spacing      113   2304      0   3534      0    265      0      8      0      1      0
    Recheck              6    495      0    375      0     66      0      3      0      0      0
    Short                0   1055     26    602      1    204      0      3      0      4      0

Iteration 1 cut the count to a fifth, as in run 20 (93,452 to 18,085);
iteration 2, the last of the router's three passes over every net, took
it only from 18,108 to 15,498. The markers after it (``route_drc.rpt-2.rpt``), counted on a
20 um grid, lie in every part of the logic, thickest in a band from 100
to 160 um in y, just below the SRAM row, at 60 to 100 um in x (505 and
652 markers in two tiles)::

     y\x   0   20   40   60   80  100  120  140  160  180  200  220  240  260
     200   0    0    0  124    0   17    0    0    0    0    0    4   30    4
     180   0  126   43  119    0  157    0   27   14    4  125  143  110   78
     160   0   48   72  107    2  163    0   67   53   27   87  128  154   45
     140 107  286  124  489  336  326  118  149   95  110   83  105  110   61
     120  56  226  265  505  652  361  426  224  136  345  311  100   19    0
     100  23   36   88  160  191  182  230   97   80   78  185   46   16    0
      80  35   54   69   97  112  102  192  199  210  272  303  180   35    0
      60  52   74  105   56  138  118  193  235  198  235  288  196   64    0
      40   3    7   23   41   94   76   80  109  246  225  159   69   16    0
      20   0    0    9   19   58  104   86   80  231  110   39   10    0    0
       0   0    0    0    4   38   23   34    1   23    9   36    4    0    0

By kind: 6,204 end-of-line keep-outs (4,806 of them on M2), 5,332
spacing, 1,495 shorts, 1,203 end-of-line spacing, 898 rechecks and 337
cut spacing; 2,255 involve VDD or VSS (the M1 and M2 rails and the
vias from M2 to M5). By unit of the nets involved: engine 5,273, merge
3,919, frame path 2,797, ingress A 800, ingress B 719. The counts were
made with a short script over the router's report, outside the
repository.

Iteration 3, the first that works only where markers are, took the count
from 15,498 to 1,585 in 50 minutes (M2 spacing 372, M3 spacing 339, M2
end-of-line keep-out 333, M2 shorts 102), and iteration 4 took it to 310
in 16 minutes. Iterations 7 and 8 left the same 57: 53 spacing markers,
most between an M2 wire of a net that repair split (``*_split*``) and a
flop's own shapes, and 4 shorts, three of them on M2 in the engine at
x 82 to 87 um, y 133 to 140 um.

Iteration 9, the first on "stubborn tiles", ran with 57 markers from
06:54. The router's own figure stayed at 46 GB, but the process's
swapped size grew by 3 to 4 GB a minute from about 07:15 (resident +
swapped, from ``/proc``)::

    07:16:38  47.4 + 24.4 GB
    07:17:38  47.4 + 27.6 GB
    07:18:38  47.2 + 31.4 GB
    07:19:38  47.5 + 36.0 GB
    07:20:38  47.7 + 38.6 GB   (82.3 GB, the run's peak)

A second swap file of 30 GB was added at 07:18, but at that rate the
kernel would have stopped the process within minutes, so the route was
stopped at 07:21, at 40% of iteration 9, with the snapshot after
iteration 8 (57 markers) on disk. The route stage was started again at
07:21 at 8 threads, from that snapshot (``route: start 1 from
.../start_00/drt_iter8.odb``), to see how long the router's three full
passes take over nets that are already routed; the restart wrote its
log over the first start's, whose figures are those above (its marker
reports were copied aside first).

Does global routing see the band?
---------------------------------

To find out whether a global route with less room per layer would show
the band, and so let placement changes be judged there, the tree
database of run 22 (``4_2_shift_hold.odb``) was routed globally again in
a scratch session (a script outside the repository: the settings of the
flow, adjustments of 0.5 on M2, 0.45 on M3 and 0.25 above, no repair, 4
threads, 3.6 minutes). It still found no overflow::

    M2              905807        395137           43.62%             0 /  0 /  0
    M3             1326060        606098           45.71%             0 /  0 /  0
    M4             1493513        512958           34.35%             0 /  0 /  0

The markers are local, then: end-of-line keep-outs and spacing on M2 and
M3 between wires (a tenth of them name a cell), and about one in seven
against the supply rails and
the vias from the M2 rails to the M5 straps, in tiles whose cell area is
25 to 73% (run 22's global-routed database, counted on the same 20 um
grid). The band just below the SRAMs (y 120 to 160 um) holds 6,125 of
the 15,498 markers, in the same kinds as the rest (M2 end-of-line
keep-outs first, then M3 and M2 spacing), and only 119 of them touch a
net of an SRAM pin (167 in the whole block, of 1,662 such nets). Its
upper half (y 140 to 160) has a quarter to a half of its area in cells
but 300 to 490 markers a tile, so neither cell density nor the macros'
own wires explain it. The engine's logic above the band and the merge
and frame path below it exchange many wires across it; whether that
through traffic on M2 and M3 is the cause was not read here, and global
routing does not judge it.
