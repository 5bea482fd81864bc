Tracker fix, placed, tree and global route, detailed route started
==================================================================

A bench case added at 9a515f6 failed on the RTL: a good CRC verdict on a
candidate that an earlier bad verdict had dropped let the frame behind it
leave 12 bytes on egress with no tlast and no abort (``left_verdict
+seed=8``, first at core cycle 967, tid 92, keep ``00000fff``). The CRC
stage cleared the slot's candidate failure when the next candidate's beat
passed, and then judged the waiting frame by that candidate's verdict
alone. At 28e8814 the tracker registers, with each candidate that it
finds, whether a verdict on a left candidate is still due, and the CRC
stage then keeps the earlier failure and adds the new candidate's verdict
to it. The case now runs in the sign-off hunt run (7cd4075), where it
fails on 9a515f6 with 29 errors and passes on 28e8814.

Run 21 took 28e8814 from an empty synthesis to global routing with
``THREADS=12``, beside run 20's router, and its route stage at 15f195c,
the first with the M7 straps stopped at the core's edge (run 20).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 20 (f9abe92)
     - Run 21 (28e8814)
   * - synthesis
     - 157,445 cells, 20,927 um²
     - 156,768 cells, 20,879 um²
   * - placed
     - WNS -67.2 ps, TNS -3.59 ns
     - WNS -33.7 ps, TNS -3.76 ns
   * - core_clk sinks after the tree, placement estimates
     - 287.3 to 366.5 ps
     - 298.8 to 369.3 ps
   * - tree stage
     - WNS -15.6 ps, 10,541 hold buffers, functional hold -15.1 ps
     - WNS -28.2 ps, 10,309 hold buffers, functional hold -21.5 ps at an
       SRAM address pin (RSZ-0064)
   * - shift hold
     - 1,516 buffers, +14.8 ps
     - 962 buffers, +14.9 ps
   * - global route
     - WNS -72.9 ps, TNS -14.7 ns, 629 hold buffers, hold +12.8 ps
     - WNS -125.6 ps, TNS -20.9 ns, 1,164 hold buffers, hold +12.0 ps;
       0 overflow, 1,499,604 um

The four-state reset simulation (``scripts/reset_xcheck.py``) passes on
run 21's placed database, with all eight control outputs known after
reset.

Failing endpoints at global routing, grouped as in run 20:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Worst endpoint
   * - engine
     - 316
     - -125.6
     - ``h_park_kind[0]``
   * - ingress_b
     - 143
     - -68.6
     - ``rx.skid[226]``
   * - frame path
     - 224
     - -67.8
     - ``slots.carry_protocol[5]``
   * - merge
     - 145
     - -55.2
     - ``park_beat[10]``
   * - registers' root clock gate enable
     - 1
     - -42.2
     - ``registers_gate.gate/ENA``
   * - ingress_a
     - 45
     - -29.0
     - ``aligner.shown[7]``

The fix adds one register and a gate to the frame path, and the frame
path's endpoints improved. The engine's worst path, which the fix does not
touch, went from -32.4 ps in run 20 to -125.6 ps, so the spread between
the two runs is placement scatter of a changed netlist, as in run 19. The
ECO stage repairs setup on extracted parasitics; the engine's path has not
been read in detail.

Detailed route
--------------

The route stage started at 23:03 on run 21's global-routed database, with
the M7 straps stopped at the core's edge (``route: 52 M7 straps stopped
at the core's edge``). It read 167,177 instances and 160,315 nets, and pin
access took 6.2 minutes. With run 20's trial stages and two bench jobs on
the machine beside it:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Ended (UTC)
     - Minutes
     - Violations
     - Router's memory (GB)
   * - 0
     - 00:03
     - 51.1
     - 92,415
     - 42.5, peak 44.7
   * - 1
     - still running at 00:55 (60%, 53,524 violations counted so far)
     -
     -
     -

The snapshot after iteration 0 is under
``build/cartagena_rsm/route_snapshots/start_00``. The router went on
writing snapshots after this record was written; the next start of the
route stage on the same global-routed database takes the newest one.
Nothing after the route (ECO, final stage, GDS, sign-off) has run on
run 21.
