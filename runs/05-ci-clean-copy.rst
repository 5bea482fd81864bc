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

A second clean copy, with the RTL while the unit boundaries were being registered and the
fixed floorplan (core margin 2.16 um, so that the macros' M4 pins sit on
track, and the pins inside the die), six threads::

    FAIL  bench        15 of 18 items passed, 123 s   (rows of tb/pending, one stale)
    PASS  exceptions / constrained / sdc               (early, 316 s)
    PASS  utilization: 50.8% of 276.48 x 231.12 um
    PASS  macro_tracks: 0 macros off the M4 tracks or the site grid
    PASS  pin_sides: 0 pins on the wrong edge, 0 unplaced, 0 beyond the die
    FAIL  scan_length: 124 to 1343 flops a chain
    real 27m40s

CI takes about 28 minutes at six threads, over the 20 aimed at and well
inside the 180 allowed; synthesis and placement of 153,000 cells are most of
it. Since then the bench's stale row is gone (every listed run passes at
f0749f0) and the chain length is an open item under the key that the
floorplan check reads, so a CI run at the last commit is expected to pass;
it has not been run again.

A third clean copy at commit 14cdcbd, with HOME unset and then a fresh
temporary folder: the bench passed every run (``PASS bench 17 of 17``,
SIGNOFF PARTIAL) and the flow reached the placed database in about
26 minutes; ``signoff run --early`` had passed its placement items and was
still running its timing items when the session ended, and the floorplan
check had not started. That run is therefore incomplete.
