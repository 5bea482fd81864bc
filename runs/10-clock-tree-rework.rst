Clock tree rework
=================

On the first pass (run 09) core_clk's tree ran from 228 to 502 ps at the
slow corner, with 182 to 274 ps of skew, and the rx trees were about 300 ps
earlier than core_clk's, so that shift mode needed 26,069 hold buffers and
still missed by 186 ps. The clock path of a late frame-path register showed
where the time went: balancing buffers ahead of and behind the root gates
(72 ps), an unbuffered M5 wire from the root gates at the south centre to
the east side (62 ps), and two buffer levels that the tree builder put below
leaf gates serving several hundred flops (66 ps).

The tree stage (flow/cts.tcl) was changed in six places:

- every leaf gate that drives more than 20 flops is split by location into
  copies of at most 20, each placed at its group's centre (781 copies);
- the tree builder's balancing chains (``delaybuf_*``, up to 15 BUFx16f in
  a row) are removed after the tree;
- the buffers below each leaf gate are removed, so the gate drives its
  flops;
- ``repair_clock_nets -max_wire_length 60`` repeats the long wires, and its
  buffers are swapped to SLVT;
- skew is trimmed per domain in three rounds by delay buffers on the highest
  branch whose sinks all arrive early;
- the rx and ring trees are delayed at their ports to core_clk's mean
  arrival, since in shift every domain runs on the one test clock.

Figures from ``scripts/check_clock_tree.tcl`` at the slow corner, placement
wires, on the placed database of 9cfb39a:

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion before (ps)
     - Skew before (ps)
     - Insertion after (ps)
     - Skew after (ps)
   * - core_clk (SRAM pins included)
     - 501.5
     - 273.4
     - 420.5
     - 72.0
   * - rx_a_clk
     - 145
     - 
     - 450.6
     - 6.2
   * - rx_b_clk
     - 221
     - 
     - 435.4
     - 17.1
   * - ring_clk
     - 231
     - 
     - 417.0
     - 1.4

Hold repair after the new tree, same database:

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - func hold buffers
     - 21,565 (+4.7% area)
     - 21,203 (+4.7%)
   * - func worst hold after repair
     - -92.0 ps (RSZ-0064)
     - -42.0 ps (RSZ-0064)
   * - shift worst hold before repair
     - -313.3 ps
     - -44.2 ps
   * - shift hold buffers
     - 26,069 (+5.5%)
     - 7,886 (+1.7%)
   * - shift worst hold after repair
     - -186.2 ps
     - +6.6 ps

``scripts/check_hold_buffers.py`` then counted 7.62% of standard-cell
area in hold buffers, once it counted a clock gate as a tree driver. Skew
now meets 80 ps in every domain. Insertion does not meet 350 ps anywhere:
core_clk's latest sink still sees 23 ps at the port, 45 ps in two root
buffers, 26 ps in the root gate, 111 ps in four repeaters to the north-east
corner, 127 ps in the unit's tree, 45 ps in a leaf buffer and 54 ps in the
leaf gate, and matching the rx and ring trees to core_clk's mean carries
them above 350 ps too. Func hold is left at -42 ps, almost all on scan
hops from a flop's QN straight to the next SI. The same stage on the RTL of
run 08 gave core_clk arrivals of 358.6 to 428.3 ps (793 leaf-gate copies,
97 trim buffers).

Second rework
-------------

The latest sink's path still spent 105 ps ahead of the root gate and a leaf
buffer of 61 ps that the tree builder put in because it treats clock gates
as macros and grouped four leaf gates within 168 um. The stage now moves
each root gate to the median of its sinks, splits leaf gates into groups of
12, clusters leaf gates eight within 30 um, uses ICGx8DC for root and SRAM
gates and ICGx5 for leaf gates of six or more flops, removes the buffer that
the builder puts behind each root gate, and repeats clock wires every
100 um. Step by step, on the placed database of run 08 (latest core_clk
sink at the slow corner, placement wires, the tree stage's own measure,
before the skew trim):

.. list-table::
   :header-rows: 1

   * - Step
     - Latest (ps)
     - Mean (ps)
   * - first rework, as in run 08
     - 423.8
     -
   * - leaf groups of 12, repeaters every 100 um
     - 409.6
     - 332.9
   * - root gates at their units
     - 388.5
     - 339.1
   * - leaf gates grouped eight within 30 um
     - 381.8
     - 335.9
   * - larger root and leaf gates
     - 375.8
     - 329.9
   * - larger SRAM gates
     - 371.0
     - 329.9
   * - unit root buffers removed
     - 357.7
     - 316.3

After the skew trim core_clk runs from 294.5 to 357.7 ps (63.2 ps of
skew), and the rx and ring trees sit within 10 ps of its mean of about
300 ps. The project's clock-tree check, which applies the derates, read up
to 27 ps more than the stage's own measure on the first rework, so the
check will likely put core_clk near 360 ps; it has not been run on this
tree, and the hold-buffer counts of this tree were still being computed
when the records were written.
