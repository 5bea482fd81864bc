First synthesis of the complete RTL
===================================

Yosys 0.69 with read_slang, the units kept as modules, leaf clock gates from
``clockgate`` with ICGx4_ASAP7_75t_SL, flops mapped to DFFHQN (LVT) and ABC
with LVT, RVT and SLVT at the slow corner, RESYNC_CHECKS = 8, on the RTL as it
stood while the units were being finished.

The frame path first failed to elaborate::

    rtl/rsm_crc_check.sv:52:7: error: unroll limit of 4000 exhausted [--unroll-limit=]

The CRC matrices are constant functions, so read_slang now gets
``--unroll-limit=1000000``.

.. list-table:: Cells by unit (ABC's buffers left out)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um²)
   * - ingress_a, ingress_b
     - 19,498, 19,540
     - 3,864 each
     - 2,674, 2,677
   * - merge
     - 18,340
     - 6,745
     - 3,118
   * - engine
     - 31,889
     - 5,842
     - 4,248
   * - frame_path
     - 31,175
     - 4,311
     - 4,098
   * - park_out, replay_port
     - 3,556, 3,872
     - 710, 959
     - 435, 565
   * - registers, ring_node
     - 2,927, 364
     - 687, 124
     - 434, 55
   * - total
     - 131,201
     - 27,116
     - 18,303

The plan estimated about 15,000 flops and 50,000 cells; the RTL has 1.8
times the flops and 2.6 times the cells. The flops are set by the plan's own
storage (the two 8-entry FIFOs of 264-bit words alone hold 4,224, the data
queues of three sources about 4,300, and the SRAM wrappers' input registers
about 1,900) and by the per-source contexts of the frame path. The core at
52% comes to 267.84 x 222.48 um instead of about 205 x 171 um.

RESYNC_CHECKS moves the count by less than ABC's own scatter (131,201 cells at
8 against 131,617 at 4), because the frame path needs all eight word checks at
every position while it is locked and the hunt only reuses them. It is left
at 8, and the size stays open with its cause in the README. Neither padding
nor cutting function was considered.

``clockgate -min_net_size 4`` counts word-level registers before they are
split into bits, so a FIFO entry of 264 bits got no gate; gating is now done
after the bits are split.
