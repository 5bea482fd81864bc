CI from a clean copy
====================

A copy of the checkout without build/, ``HOME=$(mktemp -d) bash .ci/run``,
six threads, build/ linked to an empty cache folder::

    CI: sign-off: lock, design, bench        FAIL bench 12 of 13 (run/test=errors)
    CI: flow through placement               synthesis 4 min, floorplan to placed 12 min
    CI: sign-off: early                      PASS exceptions, constrained, sdc (243 s)
    CI: floorplan and scan rules             FAIL utilization 54.7%, OPEN scan_length
    2 passed, 2 failed
    real 23m19s

A second run stopped at once with ``SIGNOFF ERROR: there are two lists of
open items, tb/pending and signoff/pending; keep one``, after the bench's own
list had appeared; the rows are now kept in tb/pending alone.

The utilization miss came from the cell growth that the floorplan assumes
between synthesis and placement (1.15); the measured growth was 1.23 (scan
flops, 7,800 taps and end caps, 1,400 port buffers and 9,100 buffers of
repair_design), and the setting is now 1.28.
