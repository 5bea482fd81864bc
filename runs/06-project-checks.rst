The project's own checks on the first clock tree
================================================

No routed database exists yet. The clock-tree commands of the flow, with hold
repair and without setup repair, were run on a copy of the first placed
database of the complete RTL, and the project's checks were run on it. Hold
repair inserted 19,853 buffers and stopped with RSZ-0064, so hold was not fully
repaired. Layout figures rest on placement estimates, not extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - insertion and skew, core_clk, slow corner
     - 499.6 ps, 181.6 ps (SRAM clock pins 322.7 to 379.3 ps)
     - 350 ps, 80 ps
     - fail
   * - insertion and skew, rx_a_clk, rx_b_clk, ring_clk
     - 168.7/5.4, 202.8/13.8, 177.8/2.3 ps
     - 350 ps, 80 ps
     - pass
   * - hold-buffer area
     - 5.64% (18,752 buffers; hold not fully repaired)
     - under 10%
     - pass
   * - SLVT share
     - 7.41%
     - at most 32%
     - pass
   * - utilization after scan swap, aspect
     - 50.86%, 1.204
     - 52%, 1.2
     - fail, pass
   * - idle power with the links quiet
     - 10.88 of 43.43 mW, 25.05% (typical corner)
     - at most 15%
     - fail
   * - scan shift through every chain
     - 24 of 24 chains
     - 24
     - pass
   * - four-state reset simulation
     - scan_out bits 1, 3 to 5, 8, 9, 12 to 15, 19, 21 to 23 unknown
     - none unknown
     - fail

Each check was seen to fail once on a bad input: a database without a tree
(insertion 2,837 ps), the hold buffers swapped to BUFx16f (13.94%), every
second cell moved to SLVT (53.61%), a core cut 43 um shorter (63.11%, 1.494),
activity from another netlist (92.5% of pins annotated), one scan input tied
to 0 (chain 18 fails), and the ring node's reset cut (ring_out_valid stays
unknown).

Causes, from the power report and the trace: the idle power is dominated by
the clock tree and gates (3.7 mW), the two rx domains (about 2,700 flops
each of MAC capture and FIFO write side, 2.7 mW each, on clocks that run with
the links quiet) and the 959 ungated flops of the replay port (1.2 mW); the
units behind root gates are stopped as planned. The core_clk insertion comes
from a tree of 21,626 sinks spread over 268 x 222 um, larger than the plan's
core. The unknown scan outputs come from chains that end on datapath flops,
which have no reset; the stitching should end each chain on a flop with a
reset.
