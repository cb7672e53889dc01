Both levels: make signoff of e182e55
====================================

This record covers ``make signoff`` in a fresh clone of commit e182e55, the flow of the third clock plan
(runs/16), and the clean clone of 2a09a3b that came before it and was stopped. The top's layout stopped in
its first ECO pass, so the run gives no routed top. Every top figure rests on the abstract SRAM models and is
an estimate. Figures are at SS unless a corner is named.

How the run was made
--------------------

A clean clone of 2a09a3b, with the group's shift-mode window of 30f742e, was started first. Its group's
functional ECO pass stopped with::

    [ERROR DRT-1231] Pin u_store.ack_stage3_fill\[8\]$_DFFE_PP_/SE does not have access point

and the group's ECO then routed again in the same session, which a build of another tree had seen stay at
408 violations for 64 passes. The window was taken out (e182e55), and the run was started again in a fresh
clone of e182e55. At that commit every input of the group's layout stages is byte for byte that of 9ca7087,
so the new build folder was given the group's stages of the clean build of 9ca7087 (runs/14): ``make
group-layout`` found every stamp equal and ran nothing. The group's views (now read with the SPEF) and the
group's sign-off were run anew; the top was built from an empty folder, synthesis on.

The group's ECO route has since moved into sessions of their own, and the group with the window then signed
off (runs/16, b4b5fab). The top of this record stands on the group without the window.

Group
-----

``signoff run signoff/canrx_group.toml`` on the layout of 9ca7087 in the clone of e182e55:

::

    SIGNOFF PASS canrx_group: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Lock and goals (the outline at 7,561.3 um2 against 7,562) passed in this clone, which has the locked limits
beside it.

Top, up to global routing
-------------------------

=========================================  ================================  ================================
Stage, SS                                  Clean build of 9ca7087 (runs/14)  e182e55
=========================================  ================================  ================================
Tree stage: setup / hold at FF             +30.7 / +5.4 ps                   +31.3 / +7.2 ps
Tree stage: taps                           223.1 to 233.6 ps                 275.1 to 276.0 ps
Tree stage: top registers                  245.9 to 405.0, mean 343.7        302.1 to 401.0, mean 368.1
Tree stage: hold buffers                   4,596                             5,131
Shift stage: scan_clk gaps at the groups   not reported                      can_clk 8.5 to 27.5 ps late at
                                                                             SS, 8.6 to 15.7 ps early at FF
Global route: extra passes                 18                                11
Global route: repeaters and slew repair    1,394 buffers in 883 nets         973 buffers in 853 nets
After the repair: setup / hold at FF       +11.3 / +8.1 ps                   +5.6 / +3.1 ps
Global route: taps                         not reported                      280.9 to 283.1 ps
Global route: top registers                321.1 to 495.0, mean 430.6        337.6 to 438.7, mean 383.5
Global route: skew of the top's registers  173.9 ps                          101.1 ps
Global route: SRAM clock pins              not reported                      346.0 to 420.8 ps
Global route: group core_clk pins          not reported                      309.0 to 310.8 ps
=========================================  ================================  ================================

On global routing the taps come 6 to 7 ps after the tree stage's estimate, within the 10 ps asked of the
wire model, but the top's registers come 15 to 38 ps after it.

Detailed routing
----------------

The route stage's 21 passes fell more slowly than in runs/14 (26,584 violations after the first pass and
none after the eighth there)::

    30858. 11261. 10690. 4277. 3359. 2587. 2201. 2009. 1790. 1359. 1026. 768. 553. 454. 278. 92. ...
    Router violations: 20 after at most 20 passes, left in the routed database

at about seven minutes a pass, against about four in runs/14. The top carries more repeaters than before,
and its tree more hold buffers.

The extraction of that route read setup -66.8 ps at SS (total -14,865 ps, against -46.4 and -3,070 ps in
runs/14) and hold -9.1 ps at FF. The larger total follows from the group views, which now carry their wires:
every path through a group's port is up to about 120 ps longer than the top had timed it before.

The ECO's stop
--------------

The functional ECO pass stopped right after reading the extraction::

    routed func slow: wns -66.8 ps, tns -14865.3 ps, hold 8.4 ps
    routed func fast: wns 219.4 ps, tns 0.0 ps, hold -9.1 ps
    [ERROR EST-0104] inconsistent parasitics state

The pass now reads the placement estimate before the extraction (runs/16), and the incremental global route
that the repair runs under does not accept that state. The session of runs/16 that showed the estimate's
benefit ran the repair without the incremental global route, so it did not meet the error. ``make signoff``
then went on as it should: the top's later steps failed for want of a layout, the top's sign-off ended
``SIGNOFF FAIL canrx (not signed off): 6 passed`` with the layout checks failed on missing files, and the
run ended with the failed steps listed and both verdicts printed last.

What follows
------------

The top of run 17 has no routed result, so the top's figures stay those of runs/14. Two sessions of their own
then read run 17's routed database and its extraction and ran the ECO's first steps. With the placement
estimate under the extraction, as in the flow of e182e55, ``repair_design`` stopped with EST-0104 again. With
the incremental global route started first, its estimate read, and the extraction read over it, the slacks
were those of the extraction alone (-66.8 and -9.1 ps), ``repair_design`` put in 446 buffers, BUFx3 to BUFx24
with no BUFx2, and the hold repair ran to its end. The ECO passes now read their parasitics in that order; no
ECO pass of the top has been routed with it yet.
