The RTL comparison: merged and constant flops
=============================================

The ``rtl`` check pairs the registers of the final netlist with those of
the RTL by name and matches the rest by behaviour. Runs 28 and 29 left
13,927 of 30,707 registers unmatched, with registers of the same name on
both sides unpaired. The cause is synthesis merging flops that the RTL
writes separately but loads with equal data. On the RTL of 749688b that
is 665 flops (``opt_merge`` in the coarse and fine steps of ``synth``):

* bank 0's write data of the state, hole and descriptor banks (443),
  merged into bank 1's;
* the request, write flag and address registers of the state and hole
  banks (28), which load the same values within each bank;
* the merge queues' ``read_pointer`` (7), merged into one of their
  ``group_pointer`` copies;
* the top bit of each ingress FIFO's Gray pointers (4), merged into the
  binary pointers;
* 183 more in the walker, the hole update, the parsers, the aligners and
  the frame path.

Each merged-away register has no partner. The check takes each vector
that the reset sets as a possible recoded state machine and records its
values on both sides. Where such a vector reads a merged-away register,
which is then free, the recorded values clash (a state bank's ``read_out``
copies at 1111 in the RTL against 0000 in the netlist, with the RTL's
``macro_write`` free), and a clashed vector loses its name pairs on both
sides. The clash also makes the check discard the equal copies that its
second search finds. The same happens to the write selects, the group
pointers and ``held_valid``.

Diagnosis
---------

A small design built from the block's own units (``rsm_async_fifo``,
two ``rsm_sram_port`` that share write data, ``rsm_data_queue``) went
through ``flow/synth.tcl``, a bare floorplan and ``flow/scan_swap.tcl``,
and was judged by ``signoff run --only rtl``. The check's comparison steps
were printed by a scratch script outside the project. With the RTL read as
written, the first comparison gave 3 differing points (both synchronizer
vectors and ``port.read_out``) and 149 unmatched, with ``read_out`` and
every ``group_pointer`` copy listed on both sides. The small design still
passed, because the check's optimised reading of the RTL merges as
synthesis does and then proves every point by behaviour. That reading is
taken only when it proves every point, and on the block the check
reported the first comparison, so no other reading passed.

The same steps printed on the block (the RTL of f4a8e0f with the synthesis
script of 749688b, scan-swapped floorplan database) name a merged-away
register behind each group that runs 28 and 29 listed. There were 723
registers without a partner after name pairing, 47 vectors taken as
possible state machines, and clash lines such as::

    CLASH ingress_a.fifo.write_select rows 4 old 8 new 8
     loose fanin rtl:ingress_a.fifo.write_gray[3]:loose:free
    CLASH engine.bank[0].state_bank.port.read_out rows 1 old 8 new 8
     loose fanin rtl:engine.bank[0].state_bank.macro_enable:loose:free rtl:engine.bank[0].state_bank.macro_write:loose:free ...
    CLASH merge.source_a.queue.group[0].group_pointer rows 3 old 2 new 2
     loose fanin rtl:merge.source_a.queue.read_pointer[0]:loose:free rtl:merge.source_a.queue.read_pointer[1]:loose:free
    CLASH frame_path.assemble.held_valid rows 1 old 3 new 3
     loose fanin rtl:frame_path.assemble.in_valid:loose:free rtl:frame_path.assemble.in_wrap:loose:free

Across all clash lines the merged-away registers behind them are about 30
flops: the handle prefetch flags of both ports, the merge queues' read
pointers, the top bits of the Gray pointers, the state banks' request and
write flag, ``in_valid`` and ``in_wrap`` ahead of the frame assembler, and
a few walker and handle registers. That run was stopped once these lines
were in.

On the small design, keeping apart only the registers that feed the
clashed vectors (the SRAM port's request and write flag, the queue's
control registers) while the write data and Gray bits still merged gave
74 registers without a name partner, all matched by behaviour, and every
one of 4,978 points proved in the first comparison. Keeping apart only
the roughly 30 flops above may therefore be enough on the block, but this
was not tried there.

Two more causes showed once the merges were gone:

* Slang reads the unpacked stage array of ``rsm_sync`` as a memory, which
  the fine step maps to flops whose second stage is named
  ``stage[0][4]`` to ``stage[0][7]``, so the stages pair wrongly.
* Six flops without reset load a constant 1 that synthesis ties off
  (``tcp_offset[1]`` in both parsers, ``payload_offset[1]`` in both
  aligners, ``look_from[31]`` and ``look_to[0]`` in the frame slots). The
  check starts a register without reset at 0, so the RTL's flop reads 0
  until its first load, and 453 points stayed unmatched through them.

Fix
---

* ``flow/synth.tcl`` sets ``keep`` on every flop right after ``proc``, so
  that no flop is merged (27268cf).
* ``rsm_sync`` holds its stages in a packed array (27268cf).
* The parsers store only bits 7:2 and 6:2 of the two offsets, and the
  frame slots store 31 bits of each lane mask. The constant bits are
  assigned (f4a8e0f).

Results
-------

The check ran with ``-j 2`` on the scan-swapped floorplan database of each
commit (``2_3_scan_swap``). Run 29's figures are from its placed database
with the chains stitched, on the RTL of 28e8814.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 29
     - 27268cf
     - f4a8e0f
   * - registers' next states
     - 13,927 of 30,707 differ
     - 31,477 of 31,537 proved, 60 undecided
     - 31,461 of 31,461 proved
   * - macro inputs
     - 471 of 962 differ
     - 962 of 962 proved
     - 962 of 962 proved
   * - outputs
     - 688 of 688 proved
     - 688 of 688 proved
     - 688 of 688 proved
   * - registers without a partner
     - 753 RTL, 219 netlist
     - 6 RTL in the first comparison
     - none
   * - random cycles
     - not reached
     - 2 differences in cycle 0
     - not needed
   * - time
     - 2,779 s
     - 802 s
     - 162 s

The lines of the last run::

    pass registers: 31461 of 31461 registers' next states proved equal to the RTL
    pass clocks: 31371 of 31371 registers' clocks and edges proved equal to the RTL
    pass resets: 31371 of 31371 registers' resets and sets proved equal to the RTL
    pass macros: 962 of 962 macro inputs proved equal to the RTL
    fail pending/*: nothing fails under the pending row cartagena_rsm:rtl: remove the row

At 27268cf the first comparison left 453 points unmatched through the six
constant flops. The check then took its optimised reading, and the random
cycles found ``engine.late_free_port`` and ``frame_path.egress_tuser[0]``
different in the first cycle after reset. That reading merges registers
that the netlist now keeps apart. The difference was not traced further,
because at f4a8e0f the first comparison proves every point and no random
cycles are run.

Cost
----

The flops that synthesis no longer merges are exactly the 665 above, with
no others.

.. list-table::
   :header-rows: 1

   * - Figure
     - 749688b
     - f4a8e0f
   * - flops
     - 30,896
     - 31,561
   * - clock gates
     - 100
     - 100
   * - synthesis area (um²)
     - 21,029.2
     - 21,299.7
   * - cells at the floorplan (um²)
     - 19,248.9
     - 19,499.2
   * - core (um)
     - 276.48 x 231.12
     - 280.80 x 233.28
   * - die (um)
     - 280.80 x 235.44
     - 285.12 x 237.60

The floorplan sized the core from the netlist, so the die grew by one
2.16 um step in each direction, past the die-area goal of the limits.
Since 366ce9d the core is a fixed setting of the floorplan stage at the
frozen outline (276.48 x 231.12 um, die 280.80 x 235.44 um), and the kept
flops raise the utilization instead (run 32).
Keeping apart only the flops behind the clashed vectors was not tried on
the block.

Other checks and what was not run
---------------------------------

On the same database of f4a8e0f, ``size`` passes (135,053 cells, buffers
and ties aside), ``equiv`` proves 31,568 registers, 688 outputs and 962
macro inputs equal to the synthesized netlist, and ``crossings`` passes
every listed synchronizer, with the Gray pointers as 16 crossings. At this
stage ``structure`` fails only on the unstitched scan pins (24
``scan_in`` unread, 24 ``scan_out`` constant, 31,561 ``SI`` pins
undriven) and ``crossings`` on the ``scan_out`` entry, as on any database
before the chains are stitched. The twelve bench runs at a514d29 give the
same verdicts as at 749688b, with ``workload`` and ``errors`` failing on
the open faults and logs identical to those of 749688b.

Placement and every later stage, gatesim, and the timing and layout
checks on the new netlist were not run. The final layout predates these
commits, so ``cartagena_rsm:rtl`` stays open until a layout of this RTL
has gone through the flow.
