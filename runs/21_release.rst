Make signoff of 5317982, and its restart at 8aa20d0
===================================================

This record covers the ``make signoff`` meant for release 1.0: a clean clone of 5317982 with an empty build
folder, started at 01:27 on the machine's clock. Every top figure rests on the abstract SRAM models and is an
estimate. Figures are at SS unless a corner is named.

The group
---------

The group's stages and sign-off repeat runs/18 figure for figure, and the record check passes against the
figures recorded there::

    SIGNOFF PASS canrx_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.035221 hold_slack_ns=0.011369 ... power_mw=2.7838 ...

The group's own checks passed in the same run: scan flush of its 4 chains (6,470 flops), the four-state
simulation, SLVT share (5.07 %), clocks (core_clk 151.6 ps at SS against the 160 ps share, skew 33.7 ps, slew
51.5 ps at TT) and idle power, and ``make group-handoff`` built its views.

The top
-------

The top's stages up to the route stage ran as in runs/19, and the route stage gave the same global-route
figures (``rerouted slow: wns -189.6 ps``, ``repaired slow: wns 10.6 ps``). Its detailed route had reached
8,483 violations after its second pass (8,471 in runs/19) when the kernel stopped it::

    elapsed time = 00:03:18, memory = 13369.34 (MB).
    Killed
    Out of memory: Killed process 30865 (openroad.bin) total-vm:15492828kB, anon-rss:14746296kB

The trials of runs/20 and the sign-off run of trial B were running beside it and had used up the machine's
47 GB. ``make signoff`` went on as it should after a failed top layout: it listed the top's own checks and its
hand-off as not run, ran the group's, and ended with a non-zero status::

    == top-scan-shift: not run, since the top's layout failed
    SIGNOFF PASS canrx_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL canrx (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, ...

The top of this run was therefore never judged. Its layout would have been that of trial A in runs/20, whose
sign-off is given there.

The restart at 8aa20d0
----------------------

``make signoff`` was started again in the same clone after a fast-forward to 8aa20d0, which adds the sizing
rounds, the repeaters and the rerouting of the last ECO pass (runs/20, trials B and C) and removes the pending
rows canrx:slack, canrx:drc and canrx:lvs. The files that the group's stages and the top's stages up to global
routing read are the same byte for byte at both commits, so make kept them and started the top again at its
route stage. The run is not a build from an empty folder at 8aa20d0.

The route stage gave the same global-route figures again. Its detailed route ended with no violation, where
run 19's had left one, and the extraction read setup lower than in run 19::

    Router violations: 0 after at most 20 passes, left in the routed database
    routed func slow: wns -39.9 ps, tns -1519.3 ps, hold 20.0 ps
    routed func fast: wns 234.8 ps, tns 0.0 ps, hold -7.1 ps

The functional ECO pass then routed 1,247 nets again. The rest of the run had not finished when this record
was written, so its sign-off is not in this commit, and release 1.0 is not made.
