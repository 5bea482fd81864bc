Clock tree and hold repair, first attempts
==========================================

Clock tree on the first placed database (SLVT BUFx4, BUFx8, BUFx12f, root
BUFx16f, clusters of 24 within 40 um, SRAM clock pins held off the tree
builder and attached afterwards), ``report_clock_latency``::

    193.1         network latency engine/bank[1].hole_bank.macro/clk
            498.6 network latency frame_path/egress_tvalid$_SDFF_PP0_/CLK
    -----
    193.1   498.6 latency     305.6 skew

against 350 ps of insertion delay and 80 ps of skew: open.

Setup repair after the tree did not finish its first pass in 25 minutes on
141,800 cells while the RTL still missed by nearly 3 ns, so it is a flow
setting (SETUP_REPAIR) that stays off until the RTL is within reach; hold
repair stays on in both modes.

Hold repair on the 45,000-cell stand-in used to bring up the stages::

    [INFO RSZ-0046] Found 8611 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -74.393 | -50661.359 | frame_path/egress_tid[7]$_DFF_P_/SI
    final |       0 |    9881 |            0 |    +4.1% | -25.259 | -7316.887 | replay_port/valid_q$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Nearly every endpoint is a scan input: a chain hop is a bare wire from QN to
SI, so the skew between neighbouring leaf clusters is the whole hold margin.
The hold stages now allow the HB delay cells and 40% more buffers. In shift
mode the worst hops are between domains, which shift times on one clock: the
rx and ring trees had 170 to 200 ps of insertion and core_clk about 500 ps::

    worst slack min -208.6
    [INFO RSZ-0046] Found 1482 endpoints with hold violations.
        final |       0 |   12193 |            0 |    +4.8% |  15.001 |   0.000 | ingress_b/data_q[46]$_DFF_P_/SI
    worst slack min 14.4

The two hold repairs together added 9% of cell area on the stand-in, close to
the 10% limit. Matching the domains' insertion delays is the fix still to
make.
