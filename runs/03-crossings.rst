Crossings on the placed netlist
===============================

``signoff run --only crossings -D layout=3_4_placed`` with only the reset
entry listed::

    fail unlisted/func: 19556 crossings with no [[crossing]] entry: ingress_a.fifo.read_gray[2]
    (core_clk) to ingress_a.fifo.read_pointer_sync.stage[0][2] (rx_a_clk), ...

Entries were written for the Gray pointers (with the top bit that synthesis
merges between each Gray and binary pointer), the FIFO's read-active level,
the ring request and acknowledge, the FIFO storage, the ring address and data,
the register read data, and the chain ends of the rx and ring domains that
reach scan_out, which the func constraints time on core_clk. Second run::

    fail synchroniser/ingress_*.fifo.write_gray: ingress_b.fifo.read_pointer_sync.stage[0][6] reaches scan_out[6], which is no flip-flop
    fail qualified/ingress_*.fifo.storage: scan_out[22] takes ingress_b.fifo.storage with no select ...

The first entry that matches takes a crossing, and ``read_pointer*`` also
matched the synchronizer stages. The scan_out entry now comes first (scheme
other, func only), and the merged pointer bits are named exactly. Third run::

    PASS  crossings    10 of 10 items passed, 364 s

Not checked: shift mode is not searched by the command, and the entries of
scheme other are listed and not verified.
