====
Runs
====

Every run that decided something, newest last. Slack is at the slow corner
with 5% OCV and the specification's uncertainty, on estimated wires with
ideal clocks unless the stage says otherwise. Area is the design area that the
stage reports, with the macros where it says so.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um²)
   * - 01 first synthesis
     - RTL of the units before integration
     - synthesis
     - not timed
     -
     -
     -
     -
     - 18,303
   * - 02 first placement
     - same RTL
     - placed (repair_design only)
     - -2948
     - -13,745
     - not run
     - not run
     - not run
     - 32,300 with macros (54.2%)
   * - 03 crossings
     - same RTL
     - placed
     -
     -
     -
     -
     -
     -
   * - 04 clock tree and hold
     - same RTL; stand-in for shift hold
     - clock tree, hold repair
     - not repaired
     -
     - RSZ-0064, not all repaired
     - not run
     - not run
     -
   * - 05 CI from a clean copy
     - flow of df700cd
     - placed
     -
     -
     -
     -
     -
     -
   * - 06 project checks
     - database of run 02 with a tree
     - clock tree
     -
     -
     - 5.64% hold buffers
     -
     -
     -
   * - 07 registered boundaries
     - d3f2f39
     - placed (repair_design only)
     - -1241
     - -3,855
     - not run
     - not run
     - not run
     - 32,382 with macros (51%)

Records:

.. toctree::

   01-first-synthesis
   02-first-placement
   03-crossings
   04-clock-tree-and-hold
   05-ci-clean-copy
   06-project-checks
   07-registered-boundaries
