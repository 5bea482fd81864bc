Rebuild on a new machine, the ECO stage's slew margin, and the RTL comparison before layout
==========================================================================================

The build folder of run 28 was not on the host at this session's start (a
new machine: no ``/var/cache`` folder, no swap), so run 29 took the RTL of
28e8814 from an empty build folder once more, with the flow of 729a9ae up
to the route stage (the same scripts and settings as runs 25 to 28 there),
at ``THREADS=14`` with 70 GB of swap (two files under ``/var/cache``).
Beside it ran a scratch check of the RTL comparison and a scratch test of
the changed ECO stage; the ECO stage itself, the final stage and the
sign-off command did not run on this route.

Stages up to global routing
---------------------------

``make route THREADS=14`` from 23:02 UTC; the global-routed database was
written at 00:18 (76 minutes, against run 25's 51, with the two scratch
checks of the RTL comparison below at two cores each beside it). Every
figure equals runs 22 to 25:

* synthesis 20,878.7 um² (``reports/synth_stat.txt``);
* placed WNS -33.7 ps, TNS -3,763.3 ps, 52% (``logs/3_4_placed.log``);
* 24 chains: 25,274 core, 2,695 rx_a, 2,695 rx_b and 124 ring flops
  (``logs/3_2_scan_chains.log``);
* 10,309 hold buffers at the tree with functional hold left at -22.6 ps
  (RSZ-0064), 962 in shift (+14.9 ps);
* at global routing 304 setup buffers and 1,165 hold buffers, WNS -3.4 ps,
  TNS -21.8 ps, hold +12.0 ps, 55%, 1,499,595 um of wire
  (``logs/5_1_global_route.log``).

The global-routed database's SHA-256 is
``49c04fdb11361809519d84af20313faa8402584187151aadffd5ded4a47c052f``, a
fourth value for the same figures.

Detailed route
--------------

The route stage started at 00:18 UTC at 14 threads. Pin access took 6.8
minutes (run 25: 5.4), with the scratch checks beside it. Figures from
the router's log (``DRT-0199``, ``DRT-0267``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Minutes
     - Violations (run 29)
     - Violations (run 25)
   * - 0
     - 49.9
     - 93,342
     - 93,412
   * - 1
     - 83.4
     - 18,235
     - 17,855
   * - 2
     - 69.9
     - 15,538
     - 15,440
   * - 3
     - 46.7
     - 1,707
     - 1,862

The router's own peak was 47.5 GB in iteration 0 (run 25: 47.75 GB); its
process held 45 GB resident and 10 to 12 GB in swap from 02:37 on (from
``/proc`` once a minute). The two checks of the RTL comparison below ran
beside pin access and iteration 0, and the scratch ECO stage beside
iteration 1 (01:17 to 01:56, when the host's swap in use rose to 26 to 34
GB); iteration 2 ran alone and still took 31% longer than run 25's, which
was not traced. The marker counts follow run 25's.

The session ended with iteration 4 running (its stop ends the stage);
the newest whole snapshot when this was written was
``route_snapshots/start_00/drt_iter3.odb`` (iteration 3 left 1,707
markers, at 04:35), and ``drt_iter4.odb`` follows if iteration 4 ended
before the stop. Started again on the same global-routed database, the stage
goes on from it (see below); no finished route or route marker report of
run 29 exists yet.

A start on a snapshot
---------------------

A route stage started again on the same global-routed database goes on
from the newest snapshot. Until 4573b84 it called the router as a first
start does, whose own schedule makes its first three iterations
incremental passes over every tile when the nets already have wires
(about 50 minutes each in run 25) before its marker iterations. Such a
start now steps the router as the ECO stage does (``eco_route`` of
``flow/eco_procs.tcl``): one incremental pass, which finds the snapshot's
markers, then up to ``ROUTE_END_ITER`` passes around them. The change
also drops the stage's comment that the router writes no snapshot after
its last iteration, which run 25 showed wrong. This path has not run.

The ECO stage's slew margin
---------------------------

Run 27's ECO stage split only the nets with a pin over the 320 ps limit
after ``repair_design``, and its route then left 27 pins between 320 and
342.4 ps (the ``electrical`` row of ``tb/pending``): nets that the stage
routes again come out slower than their extraction read before the
route. The stage now splits every net with a pin within
``ECO_SLEW_MARGIN_PS`` (30 ps) of the limit (9b599fa). The same commit
moves the procedures that ``flow/eco.tcl`` still held as copies into
``flow/eco_procs.tcl``, which both ECO stages now source (the slew-margin
report, legalizing new cells with the others locked, the nets to route
again, the three known DRT-1231 pins), and lets a route start again up to
six times on DRT-1231, as the sign-off command's help on closing advises
for an ECO route, where three starts were allowed.

The changed stage was run in a scratch session, at one thread beside the
router, on a copy of the router's snapshot after iteration 0
(``drt_iter0.odb``, 93,342 markers), with an empty marker report and with
``detailed_route``, the router's steps, ``check_antennas`` and
``write_db`` replaced by procedures that only print, so that all but the
route ran (01:17 to 01:56). Its lines::

    [INFO RSZ-0034] Found 296 slew violations.
    [INFO RSZ-0038] Inserted 515 buffers in 290 nets.
    eco: 9 nets with a pin within 30 ps of the slew limit
    eco: eco_slew_repeater6 on net22586 drives 8 of 28 loads, 104.0 um from the driver to the farthest
    ...
    max slew
    merge/_34511_/A1                      320.00  287.93   32.07 (MET)
    worst slack max -65.4
    [INFO RSZ-0040] Inserted 63 buffers.
    worst slack min -13.8
    [INFO RSZ-0032] Inserted 109 hold buffers.
    worst slack min -33.4
    eco: 3390 nets routed again
    eco: wires of net10100 on merge/source_r.queue.slots\[994\]$_DFF_P_/SE taken out
    ...
    [INFO DPL-0001] Placed 209901 filler instances.

After ``repair_design`` 114 pins still read over 290 ps (the worst an SI
pin at 336.6 ps), on the 9 nets that the margin then split; the worst
pin after the repeaters reads 287.9 ps. The numbers are the snapshot's,
not the finished route's, and the route part of the stage (the shared
``route_with_retries``, which run 28's finish stage ran) was not run.

The RTL comparison before layout
--------------------------------

Run 28's whole sign-off run failed the ``rtl`` check on the final
netlist. The check was run again (``--only rtl -D
layout=3_2_scan_chains -j 2``, 46 minutes) on this run's placed database
before any repair, with the scan chains stitched::

    OPEN  rtl          4 of 6 items passed, 2779 s
            fail registers: 13927 of 30707 registers' next states differ from the RTL:
              engine.bank[0].state_bank.port.read_out, engine.bank[1].state_bank.port.read_out,
              frame_path.assemble.held_valid, ingress_a.fifo.write_pointer_sync.stage[0],
              ingress_b.fifo.write_pointer_sync.stage[0] and 13922 more
            fail macros: 471 of 962 macro inputs differ from the RTL
            note: 753 registers of the RTL have no partner: frame_path.slots.word_last[92], ...
            note: 219 registers of the final netlist have no partner:
              engine.bank[0].descriptor_bank.port.read_out[0], ...

The same figures as on run 28's final netlist (13,926 of 30,707), so the
difference comes with synthesis and scan insertion, not with the layout
or its repairs. The check's other items pass there (``report.json``): the
ports, all 688 outputs proved equal to the RTL, and the clocks, edges,
resets and sets of 30,616 registers. Read from ``points.txt`` (5 differing, 36 undecided,
13,922 unmatched registers, 471 unmatched macro inputs, 972 registers on
one side only):

* Synthesis does keep register names (``splitnets`` and ``rename -wire``
  ahead of ``dfflibmap``), and registers of the same name stand on both
  sides without being paired: the one-hot write selects of both ingress
  FIFOs (``write_select[0..7]``, 16 registers), the eight equal
  ``read_out`` copies of each state bank (16), the merge queue's
  ``group_pointer`` copies (56) and ``frame_path.assemble.held_valid[0..2]``
  (3), each listed both as only in the RTL and as only in the final
  netlist. In the trial below the read selects join them.
* Registers of an unpacked array get misleading names in synthesis: the
  second stage of ``rsm_sync`` inside the ingress FIFOs is named
  ``stage[0][4]`` to ``stage[0][7]`` (its D pin reads ``stage[0][0]`` to
  ``[3]``). Yosys's slang front end reads the array as a memory, and the
  flow maps memories to flops in the fine step.
* Bank 0's write-data registers (256 of the hole bank, 124 of the state
  bank, 63 of the descriptor bank) are listed as only in the RTL.
* The 13,922 unmatched registers include every word of both ingress
  FIFOs (2,112 each), whose write enables come from the write selects;
  that registers are unmatched because their next state reads an unpaired
  one was not checked.

A trial synthesis with the memories mapped to flops right after the
front end (``proc`` and ``memory_map`` ahead of the coarse step, in a
scratch copy of ``flow/synth.tcl``; 20,874.0 um², the same 30,788 flops)
names the synchronizer stages ``stage[0][k]`` and, by their output net,
``write_gray_sync[k]``. The check on its scan-swapped floorplan database
(44 minutes) read 13,917 of 30,700 registers differing, 743 and 133
without a partner, and 3 differing (the state banks' ``read_out`` and
``held_valid``; the synchronizers' first stages no longer). The naming of
arrays is therefore not what leaves most registers unmatched, and the
trial was not taken into the flow. What pairs the registers of equal
names above was not found; the ``rtl`` row of ``tb/pending`` says so.

What was not run
----------------

The ECO stage on this route, the finish stage, the final stage, the views,
the project's scripts and the sign-off command: run 28's figures stand for
the layout, from a database that is no longer on any host, built from the
same committed files up to the route stage.
