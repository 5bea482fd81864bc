ECO stage on the finished route: stepped router and parasitics for changed nets
================================================================================

Run 26 takes up run 25's build folder, which was still on the host, at
the route stage's finished database (``5_2_route.odb``, RTL of 28e8814,
flow of 203d3e7 up to the route stage). Only the ECO stage changed
(e5549c8, then 1917484 and 53c2ea0), so only it ran again, at
``THREADS=14`` with the same 70 GB of swap.

What the ECO stage changes
--------------------------

Run 25 showed three faults of the stage. Each was traced to its cause in
scratch sessions before the stage was started again:

* The router's own schedule (``FlexDR::main`` in the installed router)
  turns its first three passes into incremental ones (``RipUpMode::INCR``)
  whenever a net already has wires, and each of them makes a worker for
  every tile, so in run 25 each took about 50 minutes at 47 GB before any
  marker was worked on. The stage now steps the router itself
  (``detailed_route -single_step_dr``, ``drt::step_dr``,
  ``drt::step_end``): one incremental pass routes the nets whose wires
  were taken out, then passes that work only around markers, with the
  tiling shifted each time, until no marker is left or ``ROUTE_END_ITER``
  such passes have run. The stepped procedure was first run on the
  flow's small example block (its own route, with every tenth net's
  wires taken out): 12 markers after the incremental pass, none after
  the first marker pass, every signal net routed, and the marker report
  written.
* The repairs ran with no parasitics source (``EST-0027``), so every net
  that they create or change was timed with no wire, and buffering moves
  failed (207 ``RSZ-0075`` lines). Each mode now estimates every net from
  placement first and reads the extracted SPEF over that, so that the
  nets that the repairs change are estimated again from placement. In a
  scratch session on run 25's routed database the SPEF then still set
  the slack (-76.8 ps, as before), no ``EST-0027`` or ``RSZ-0075`` line
  appeared, and the setup repair used buffers again (50, with 100 cells
  resized). A global-route estimate in place of the placement one failed
  there: ``repair_design`` stopped with ``RSZ-0074`` on a net whose
  global route reaches 15 of its 16 pins.
* The hold repairs read the SPEF written before the setup repair, so a
  net that the setup repair had split kept the old wire's load on its
  driver (``STA-1651``). Before each hold repair the stage now writes a
  copy of the SPEF without the nets whose pins changed since extraction.
  The copy was checked on run 25's SPEF: unchanged, it equals the
  original; with two nets disconnected at one pin, exactly their two
  blocks are left out. The first version missed a net whose database
  name keeps its escaping backslashes, so names are now compared with
  every backslash dropped.

The ECO stage also repairs setup to a margin of 15 ps instead of the
earlier stages' 10 ps (``ECO_SETUP_MARGIN_PS``), since the changed nets'
placement estimates read optimistic (the whole block reads +0.2 ps on
them against -76.8 ps extracted) and about 3,000 nets are routed again
after the repair.

First start: 3.9 million markers in the incremental pass
--------------------------------------------------------

The stage of e5549c8 ran from 05:32 UTC. Its repairs (lines from
``logs/5_3_eco.log``)::

    [INFO RSZ-0034] Found 279 slew violations.
    [INFO RSZ-0038] Inserted 492 buffers in 272 nets.
    engine/_53411__split16/SE             320.00  359.95  -39.95 (VIOLATED)
    setup repair against constraints/func.sdc
    worst slack max -76.8
    tns max -1266.7
        final |       0 |     123 |       60 |      3 |    33 |    +0.0% |   15.299 | ...
    eco: 935 nets changed since extraction, 380 left out of build/cartagena_rsm/5_3_eco_current.spef
    hold repair against constraints/shift.sdc
    worst slack min -13.6
    [INFO RSZ-0032] Inserted 73 hold buffers.
    eco: 2908 nets changed since extraction, 1353 left out of build/cartagena_rsm/5_3_eco_current.spef
    hold repair against constraints/func.sdc
    worst slack min -21.0
    [INFO RSZ-0032] Inserted 8 hold buffers.
    eco: 55 route markers, 53 signal nets in them
    eco: 3351 nets routed again

No ``RSZ-0075`` line appeared, nor, in the third start's log, which
repeats these repairs exactly, any ``EST-0027``. With the changed nets on
placement estimates, hold reads worse than in run 25 (shift -13.6 ps
against -6.3, functional -21.0 against +6.7, both at SRAM data inputs),
and the hold repair needs far fewer buffers (73 and 8 against 940 and
27), each placed where it mends many endpoints (1,017 in shift).

The router's incremental pass then reported, by tenths of its tiles::

    Completing 10% with 0 violations.
    Completing 20% with 0 violations.
    Completing 30% with 2444266 violations.
    ...
    Completing 60% with 3899663 violations.

at 44 GB resident and 31 GB swapped. It was stopped at 06:38.

The cause, found in scratch sessions:

* The stage was run again up to its router on a scratch copy, and the
  database that the router would have started from was written. The
  router's checker (``drt::check_drc``) on the west tenth of it found
  62,675 markers (shorts between signal wires and the VSS straps on M5,
  rectangle-only, minimum-area, spacing and end-of-line rules), and each
  other tenth that was checked had 67,000 to 73,000. The check of the
  whole block grew past 78 GB and was stopped.
* Nothing in that database overlaps (no two cells share a site), every
  net without wires has guides, and the supply nets' boxes are the same
  as in the route stage's database, box for box.
* The route stage's own database (``5_2_route.odb``) reads 106 markers
  in its west tenth. The same database, after ``extract_parasitics`` and
  ``write_db`` in one session and read again in another, reads 62,931.

So OpenRCX rewrites the wires of the database that it extracts, and the
ECO stage, which extracted at its start and wrote its database at its
end, handed the router a block whose untouched nets were no longer
clean. The router's own schedule, which run 25 ran, would have met the
same wires (run 25 stopped it at 20% of its first pass, and here the
first markers came between 20 and 30%). (A check in one session, before and after extraction, had
read 106 both times, because the router keeps the design that it read
first; only a new session shows the change.) The final stage already
writes its database before it extracts.

Since 1917484 the ECO stage extracts in a session of its own
(``flow/extract.tcl``). The same commit takes out the wires of every net
whose pins changed, since a pin swap changes neither the cell nor its
place, so the nets of the first start's 33 pin swaps had kept wires to
the wrong pins.

Second start: a pin without access point
----------------------------------------

The stage of 1917484 ran from 07:16 UTC, with the same repairs (every
figure above again) and 3,410 nets routed again, 59 more than before,
from the rule on changed pins. Its incremental pass read 0 markers after a tenth
and at 32 GB, against 36 GB before, and then stopped::

    [ERROR DRT-1231] Pin merge/source_r.queue.slots\[994\]$_DFF_P_/SE does not have access point

on the scan enable (``net10100``, 74 pins), a net that the stage had not
touched: neither the flop nor any cell beside it changed. The stage's
retry read the net names from the error that ``catch`` returns, but that
is only ``DRT-1231``, so it took no wire out and started the router again
on the same database, which would have stopped the same way; it was
stopped at 08:08. Since 53c2ea0 the stage reads the pins from its own log,
takes out their nets' wires and routes again, up to three times.

Third start
-----------

The stage of 53c2ea0 ran from 08:09 UTC. The router stopped on the same
pin after a tenth of its incremental pass, the stage took out the wires
of ``net10100`` and started the router again (pin access at 08:50), and
this time the pass went past that tile::

    eco: DRT-1231 on merge/source_r.queue.slots\[994\]$_DFF_P_/SE, wires of net10100 taken out
    Completing 10% with 0 violations.
    Completing 20% with 0 violations.
    Completing 30% with 19878 violations.
    Completing 40% with 19878 violations.
    [ERROR DRT-1231] Pin engine/flight_returns\[13\]$_SDFF_PP0_/SE does not have access point
    eco: DRT-1231 on engine/flight_returns\[13\]$_SDFF_PP0_/SE, wires of net9915 taken out
    ...
    Completing 60% with 51740 violations.
    [ERROR DRT-1231] Pin merge/frame_candidate\[877\]$_DFF_P_/SE does not have access point
    eco: DRT-1231 on merge/frame_candidate\[877\]$_DFF_P_/SE, wires of net10130 taken out
    ...
    Completing 100% with 102404 violations.
    eco: incremental pass, 103303 markers, 2811 s
    [INFO DRT-0195] Start 1st optimization iteration.
    Completing 40% with 91855 violations.

So the router stopped three times on the same kind of pin, each an SE
pin of a scan flop on a scan-enable net that the stage had not touched
(``net10100``, ``net9915``, ``net10130``), and each retry ran pin access
and the incremental pass from their start again (the third attempt alone
took 2,811 s). The marker count did not start again from zero with each
attempt (19,878, then 51,740, then 103,303 at the end of the pass), so
the router appears to keep the markers of an attempt that stopped; that
was not checked further. The first marker pass was at 40% (91,855
markers) when the work was landed, and the stage was stopped there, so
no ECO-repaired database was written.

What this leaves for the next start:

* Pins without access point fall on scan-enable nets; taking out the
  wires of every scan-enable net before the router starts would meet
  them once instead of in three restarts. That is reasoning from three
  cases, not tried.
* Over 100,000 markers after the incremental pass is far more than
  about 3,400 rerouted nets should make, and part of it may be the
  earlier attempts' markers; a start with the scan-enable nets taken out
  beforehand, and so with one attempt, tells which.

The sign-off command's layout checks on the route stage's database
------------------------------------------------------------------

While the ECO stage ran again, the final stage and the GDS were made in a
scratch copy from the route stage's database as it stands, without the
ECO stage (``flow/final.tcl`` and ``flow/gds.py`` on ``5_2_route.odb``),
and the sign-off command's layout and deck groups were run on that copy
(``signoff run`` with ``--only layout,decks -j 3`` and a scratch
configuration that differs from the project's only in the database and
GDS paths). This is no sign-off of the block, since the ECO stage's
repairs are missing, but it is the first time that the command read a
routed layout of it. Its lines::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  grid         7 of 7 items passed, 137 s
    PASS  macros       15 of 15 items passed, 144 s
    FAIL  lvs          6 of 7 items passed, 268 s
            fail shorts: 1 shorts: engine/_15614_ to engine/_15650_
    PASS  power        6 of 6 items passed, 807 s
    PASS  ir           2 of 2 items passed, 1199 s
    FAIL  routing      3 of 6 items passed, 3310 s
            fail rules/Metal_Spacing/M3: 3 in .../routing/violations.txt: VSS and engine/_28360__split12 at 88.912 135.540 um, VSS and merge/_22349__split7 at 132.113 128.520 um, VSS and net15845 at 83.512 124.200 um
            fail rules/Short/M2: 1 in .../routing/violations.txt: engine/_15614_ and engine/_15650_ at 86.679 131.067 um
            fail shorts: 1 shorts: engine/_15614_ to engine/_15650_ on M2 at 86.679 131.067 um

So the command's checker finds four of the router's 55 markers on the
routed block (the rest lie on the router's tile edges, which the command
leaves out), and no open. The one short is the one that LVS finds. All
four lie on nets that the ECO stage takes out and routes again. Static
IR drop, with the supplies fed at their 26 pin shapes on M7 and 42.7 mW
from the workload at TT: VDD 2.52 mV (0.36%), VSS 2.16 mV (0.31%),
against 3% (``ir/VDD.log``, ``ir/VSS.log``); the macros' power is only
what their Liberty states.

The same scratch copy through the sign-off command's timing group
(``--only timing -j 1``), that is, the routed block before any ECO
repair, on the command's own extraction::

    FAIL  electrical   7 of 13 items passed, 1667 s
            fail slew/func/SS: 814 pins over; worst frame_path/_65463__split2/SE 0.4297 ns (at most 0.32), frame_path/_65463_/SE 0.429 ns (at most 0.32)
            fail slew/func/TT: 72 pins over; worst frame_path/_65463__split2/SE 0.4289 ns (at most 0.32), ...
            fail slew/func/FF: 85 pins over; worst frame_path/_65463__split2/SE 0.4424 ns (at most 0.32), ...
            (shift mode: the same pins)
    PASS  parasitics   3 of 3 items passed, 1673 s
    FAIL  slack        33 of 36 items passed, 1677 s
            fail setup/func/SS: -0.076822 ns (at least 0), engine/hole_update.branch_fresh$_DFF_P_/QN to engine/flight_dirty[3]$_SDFFE_PP0P_/D; 110 of 63955 endpoints miss, by 1.409 ns in all
            fail hold/func/FF: -0.00115 ns (at least 0), engine/bank[0].descriptor_bank.macro_enable$_SDFF_PP0_/QN to engine/bank[0].descriptor_bank.macro/ce_in; 1 of 63903 endpoints miss, by 0.00115 ns in all
            fail hold/shift/FF: -0.010279 ns (at least 0), scan_in[14] to frame_path/egress.ring[798]$_DFFE_PP_/SI; 5 of 63947 endpoints miss, by 0.0135 ns in all
    PASS  corners      11 of 11 items passed, 1677 s

The command's setup figure, -76.822 ps on the same path, is the ECO
stage's own extracted figure to the tenth of a picosecond, so the stage's
extraction can be trusted to judge its repairs. Hold on the routed block
misses by 1.2 ps (functional, one SRAM enable) and 10.3 ps (shift, five
scan inputs) at FF, where the ECO stage's repair, on the same
extraction, found -13.6 and -21.0 ps once the nets that it changes are
timed on their placement estimates. The slew misses are the ones that
the ECO stage's ``repair_design`` mends (279 nets found, 272 repaired, in
every start above); it leaves one, ``engine/_53411__split16/SE`` at
359.95 ps at SS, on a scan-enable net that an earlier stage's repair
buffered: a BUFx16f drives 28 clock-gate SE pins over 64 by 68 um, with
47.5 fF of wire, and the repair does not split it again.

The rest of the timing group on the same scratch copy::

    PASS  exceptions   3 of 3 items passed, 5287 s
    FAIL  clocks       17 of 19 items passed, 5287 s
            fail slew/func/TT: 164.21 ps (at most 60), engine/bank[1].hole_bank.port.read_out[11]$_DFF_P_/CLK; 8 of 30788 pins over
            fail slew/shift/TT: 164.21 ps (at most 60), engine/bank[1].hole_bank.port.read_out[11]$_DFF_P_/CLK; 8 of 30788 pins over
    PASS  constrained  19 of 19 items passed, 5288 s
    PASS  sdc          23 of 23 items passed, 5288 s

Eight register clock pins of one SRAM wrapper's read register reach
164.2 ps of slew at TT against ASAP7's 60 ps; their leaf net was not read
in this run.

Not run in this run: the sign-off command's function, logic and project
groups on any layout, the views, the project's own scripts on a routed
database, and any check of an ECO-repaired layout.
