Placement of the frozen RTL
===========================

The second round of RTL changes took on the fan-out that run 08 showed: the
engine plans the hole stage's outcome in the classify cycle and gives each
of the four hole records its own copy of that plan, selects the state and
hole words by one-hot copies, and copies the sweep flag and the write-back
select; the aligner has a skid beside its payload register, so the merge's
ready no longer reaches the parser's stepping enables; the merge's segment
register loads only when empty; the CRC verdict is registered a stage
earlier, and the frame path's wide selects have a copy per group of bits.
Yosys merges equal flops even under a keep attribute, so each copy loads
only when its value changes, which gives it an enable of its own. The bench
passes every run with figures 2, 1 and 20, and both Murphi models pass.
This RTL, commit c78d3f8, is the one declared frozen.

``make cts`` at c78d3f8, four threads, clean build folder: synthesis
159,082 cells and 21,100 um² of standard cells; the floorplan for 52% at
the end gives a core of 282.96 x 235.44 um and a die of 287.28 x 239.76 um::

    floorplan: cells 19131.3 um2, macros 9799.4 um2, core 65937.6 um2
    Design area 33337 um^2 50% utilization.
    worst slack max -518.4
    tns max -740490.4

.. list-table:: Worst placed paths by class, slow corner, ideal clocks, estimated wires, before timing repair
   :header-rows: 1

   * - Class
     - Run 08 (ps)
     - Run 11 (ps)
     - Path in run 11
   * - ending in engine
     - -830.9
     - -518.4
     - engine/hole_update.met[4] to engine/flight_dirty[1]
   * - ending in frame_path
     - -470.8
     - -419.6
     - frame_path/slot_first to frame_path/track.stored[68]
   * - ending in merge
     - -403.5
     - -416.7
     - merge/source_b.head_valid to merge/frame_candidate[566]
   * - ending in ingress_a
     - -629.4
     - -391.8
     - ingress_a/parser.sequence_number[0] to ingress_a/aligner.shown[3]
   * - ending in ingress_b
     - -237.1
     - -295.3
     - registers/fcip_port[2] to ingress_b/aligner.shown[6]
   * - SRAM read data to register
     - -261.2
     - -113.0
     - hole bank read data to engine/plan.fresh
   * - park_tready input
     - -83.0
     - -56.1
     - park_tready to park_out/park_tdata[174]
   * - replay outputs
     - -129.4
     - +130.1
     -
   * - ending in replay_port
     - +11.9
     - -19.7
     - replay_port/skid_read to a held-flag copy
   * - ending in registers
     - +78.2
     - -28.5
     - core_reset_control.delay[7] to a counter bit
   * - rx_a_clk, rx_b_clk internal
     - +220.4, +72.9
     - +61.1, +55.5
     -

The worst path moved from -831 to -518 ps and TNS from -1,107 to -740 ns.
The target of about -50 ps is not met. The paths left are the same kind as
before, one level further down: the engine's hole-stage outputs, the merge's
frame output select, the ingress aligner's shown-lane logic, the frame
path's tracking loop, each a one-bit control with a buffer tree behind it.

The project's own checks on this placed database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan rules (make check)
     - every rule passes except scan_length, 124 to 1,349 flops a chain
   * - SLVT share
     - 4.51% of 143,456 cells
   * - four-state reset simulation
     - scan_out bits 1 and 17 unknown after reset (14 bits in run 06); the
       seven other control outputs are known
   * - scan shift through every chain
     - 24 of 24 chains shift their pattern to scan_out after their length

The tree stage of the first rework (flow of c78d3f8) on the same database
put core_clk's mean arrival at 412.2 ps, 53 ps later than on the RTL of
run 08, with 219 trim buffers, and matched the rx and ring trees to it
(404.1, 414.2 and 406.4 ps). Functional hold repair then added 22,828
buffers and stopped short::

    final |       0 |   22828 |            0 |    +4.9% | -46.254 | -18623.859 | park_out/output_skid.group_valid[4]$_SDFFE_PP0P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -551.9
    worst slack min -46.8
    Design area 35507 um^2 53% utilization.

With propagated clocks the worst setup path reads -551.9 ps against
-518.4 ps with ideal clocks.

``scripts/check_clock_tree.tcl`` on that database (slow corner, placement
wires, derates applied, SRAM clock pins included):

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
   * - core_clk
     - 482.8
     - 442.5
     - 92.3
   * - rx_a_clk
     - 439.4
     - 432.9
     - 43.5
   * - rx_b_clk
     - 449.4
     - 443.7
     - 35.9
   * - ring_clk
     - 437.6
     - 436.4
     - 2.2

Insertion fails in every domain and core_clk's skew fails 80 ps on this
RTL, where the same stage met it on the older RTL (run 10). The second
rework of the tree stage (commit 99a6fed) was not run on the frozen RTL.

The idle-power estimate was started on the tree database: the netlist
simulation wrote both activity windows (the load window with each MAC port
over half busy and egress moving, the quiet window with no valid on any
port), but ``scripts/check_idle_power.tcl`` first refused the database as
having no clock tree, because leaf gates now drive their flops directly,
and, once it counted a clock gate as a tree driver, stopped reading the
load VCD::

    FAIL: the check could not run: reading /var/cache/cartagena-rsm/checks-c/power/load.vcd: stoll

so no idle-power figure came from this run.
