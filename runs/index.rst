Runs
====

Each row is one run of the flow or the sign-off that decided something. The
slacks are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, in
functional mode, in ns. Placement figures use estimated wires and ideal
clocks, later figures propagated clocks and extracted parasitics. Overflow
is that of global routing against the capacity left by the layer
adjustments: met1 0.6, met2 0.45, met3 0.2 and met4 0.15 up to commit
44dc514, and 0.25, 0.2, 0.1 and 0.05, derived in the plan's section
Routing, from the runs of ``base_classes.rst`` on. Detailed routing finished
with no violation in every routed run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``synthesis_channels.rst`` (64 channels)
     - 437938d
     - synthesis
     - -1.53 (estimate)
     -
     -
     -
     -
     - 891,291 cells
   * - ``synthesis_channels.rst`` (48 channels)
     - 437938d
     - synthesis
     - -2.93 (estimate)
     -
     -
     -
     -
     - 815,834 cells
   * - ``placement_first.rst``
     - 437938d
     - detailed placement
     - +0.07
     - 0
     - not timed
     - not routed
     - not routed
     - die 5,101,389
   * - ``route_first.rst``
     - 2160fca, flow of 2b61ae3
     - GDS, whole sign-off
     - +0.051
     - 0
     - +0.099
     - 6,201 (adjusted capacity)
     - 0
     - cells 1,038,263
   * - ``signoff_base.rst``
     - 5354d5b
     - GDS, whole sign-off
     - +0.007
     - 0
     - +0.109
     - 21,532 (adjusted capacity)
     - 0
     - cells 1,041,501
   * - ``base_closure.rst`` (last layout)
     - 44dc514
     - GDS, timing groups of the sign-off
     - +0.693
     - 0
     - +0.080
     - not read
     - 0
     - not read
   * - ``stepping_b_round1.rst`` (third try)
     - 44dc514
     - stepping B GDS, timing groups and frozen check
     - +0.217
     - 0
     - +0.088
     - not read
     - 0
     - 4 instances touched
   * - ``stepping_b_checks.rst``
     - 44dc514
     - stepping B GDS, bench, goals, slack, frozen and layout checks
     - +0.217
     - 0
     - +0.088
     - not read
     - 0
     - 4 instances touched
   * - ``base_classes.rst`` (whole run of the last layout before)
     - 44dc514
     - GDS, whole sign-off
     - +0.693
     - 0
     - +0.080
     - 29,044 (adjusted capacity)
     - 0
     - cells 1,053,215
   * - ``base_classes.rst`` (layout 1)
     - 1cf041f with the estimates and adjustments of 19fb8cc to d45922a
     - GDS, timing groups of the sign-off
     - +0.915
     - 0
     - +0.121
     - 49
     - 0
     - not read
   * - ``base_classes.rst`` (layouts 2 to 9)
     - steps towards d45922a, each described in the record
     - global route, layout 8 to GDS
     - +0.916 (layout 8)
     - 0
     - +0.105 (layout 8)
     - 23 to 103
     - 0
     - not read
   * - ``base_classes.rst`` (release base)
     - d45922a
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.916
     - 0
     - +0.105
     - 41
     - 0
     - cells 1,061,955
   * - ``stepping_b_release.rst``
     - d45922a, round of 11d0e3c
     - stepping B GDS, whole sign-off, SIGNOFF PASS
     - +0.440
     - 0
     - +0.108
     - routing frozen
     - 0
     - 15 instances touched
   * - ``base_classes.rst``, ``stepping_b_release.rst`` (release bars)
     - ba76ad1
     - ``signoff run --release`` of both revisions, SIGNOFF PASS
     - +0.916, +0.440
     - 0
     - +0.105, +0.108
     - 41
     - 0
     - as above
   * - ``queue_fix_eco.rst`` (release 1.1 functional ECO, script's own
       extraction without OCV)
     - e7a57e0
     - ECO edits, repair rounds, slew and antenna repair, GDS
     - +0.432
     - 0
     - +0.099
     - routing kept, changed nets only
     - 0
     - 828 of 88,421 instances touched
   * - ``queue_fix_release.rst`` (release 1.1 base and stepping B, whole
       sign-off)
     - e7a57e0
     - whole sign-off: base PASS (31 checks), stepping B PASS (31 checks);
       release bars PASS (32 checks each)
     - +0.539, +0.238
     - 0
     - +0.101, +0.101
     - 41 (release 1.0 base)
     - 0
     - 1,070,021 and 1,070,026 um2; 828 and 2 instances touched
   * - ``low_power_release.rst`` (release 1.2 layouts 1 to 7, each from
       the floorplan)
     - c4638db to 0720d50, steps described in the record
     - GDS, timing groups of the sign-off
     - +0.41 to +1.23 (flow, at 11.904)
     - 0
     - +0.10 to +0.14 (flow)
     - 48 to 1,206
     - 0
     - 64,540 to 64,980 cells
   * - ``low_power_release.rst`` (release 1.2 base, whole sign-off)
     - 0720d50
     - GDS, whole sign-off, SIGNOFF PASS (31 checks); release bars
       PASS (32 checks)
     - +0.801
     - 0
     - +0.083
     - 33
     - 0
     - 980,884 um2, 108.6 mW
   * - ``low_power_release.rst`` (release 1.2 stepping B, whole sign-off)
     - 0720d50
     - stepping B GDS, whole sign-off, SIGNOFF PASS (31 checks); release
       bars PASS (32 checks, run at b61a92c)
     - +0.325
     - 0
     - +0.090
     - routing kept
     - 0
     - 10 instances touched, 109.9 mW
   * - ``low_power_release.rst`` (release 1.2 base and stepping B, make
       signoff in a fresh clone)
     - 453b4c8
     - whole sign-off of both from an empty build folder: base PASS (31
       checks), stepping B PASS (31 checks); databases byte for byte those
       of the checkout's build
     - +0.801, +0.325
     - 0
     - +0.083, +0.090
     - 33
     - 0
     - 980,884 and 980,910 um2; 108.6 and 109.9 mW
   * - ``queue_fix_release.rst`` (release 1.1 base, whole sign-off again
       in the fresh clone)
     - 453b4c8
     - whole sign-off: SIGNOFF PASS (31 checks), figures equal to the
       record
     - +0.539
     - 0
     - +0.101
     - 41 (release 1.0 base)
     - 0
     - 1,070,021 um2, 159.3 mW
   * - ``compact_release.rst`` (release 1.3 layouts 1 to 5, each from the
       floorplan)
     - 0ab0c34, settings as the record gives
     - global routing
     - not timed
     -
     -
     - 72 to 1,687 (last report)
     - 0 (layout 2), the rest not routed
     - die 4,293,484
   * - ``compact_release.rst`` (release 1.3 base, whole sign-off)
     - 914ce1f, clean make signoff
     - GDS, whole sign-off, SIGNOFF PASS (29 checks)
     - +1.444
     - 0
     - +0.105
     - 72 (last report)
     - 0
     - 989,238 um2, 108.3 mW
   * - ``compact_release.rst`` (release 1.3 base, release bars)
     - 914ce1f, in the checkout
     - ``signoff run --release``: SIGNOFF PASS (31 checks), recorded
       figures matched
     - +1.444
     - 0
     - +0.105
     - 72 (last report)
     - 0
     - 989,238 um2, 108.3 mW
   * - ``compact_release.rst`` (release 1.3 stepping B, whole sign-off)
     - 914ce1f, clean make signoff
     - stepping B GDS, whole sign-off, SIGNOFF PASS (30 checks)
     - +0.968
     - 0
     - +0.105
     - routing kept
     - 0
     - 0 instances touched, 109.7 mW
   * - ``spare_release.rst`` (release 1.4 layout 1, 48 islands, density 0.55)
     - working tree before e22ce66
     - GDS, ``--only power,slack``
     - +0.895
     - 0
     - +0.096
     - 77 (last report)
     - 0
     - 988,046, 107.39 mW
   * - ``spare_release.rst`` (layout 3, 57 islands)
     - e22ce66
     - GDS, ``--only power`` and an ``--only`` group run that found the
       spare clocks untied and a slew miss
     - +0.581
     - 0
     - +0.125
     - 77 (last report)
     - 0
     - 109.11 mW
   * - ``spare_release.rst`` (layouts 2, 4 and 5)
     - before e22ce66, and e22ce66 with the spare clocks tied
     - global routing
     -
     -
     -
     - 94, 82 and 14
     -
     -
   * - ``spare_release.rst`` (layout 6, release kits, density 0.555)
     - 374f62d
     - GDS, ``--only power,slack``
     - +0.628
     - 0
     - -0.054 at ss
     - 16 (last report)
     - 0
     - 108.50 mW
   * - ``spare_release.rst`` (layouts 7 and 8, densities 0.5525 and 0.5575)
     - 374f62d
     - GDS, ``--only power,slack``
     - +1.256, +0.805
     - 0
     - +0.104, +0.095
     - 85 and 1,539
     - 0
     - 107.70 and 109.31 mW
   * - ``spare_release.rst`` (clock gate copies, six pairs)
     - e22ce66 (first series), 374f62d
     - GDS, ``--only power,slack`` and ``--only power``
     - +0.58 to +1.49
     - 0
     - +0.08 to +0.13
     - 10 to 1,539
     - 0
     - 106.26 to 110.26 mW
   * - ``spare_release.rst`` (layout 9, SRAM clock repeaters, the release)
     - 58e15c9
     - GDS, ``--only power,slack,electrical,clocks``
     - +0.577
     - 0
     - +0.079
     - 35 (last report)
     - 0
     - 108.53 mW
   * - ``spare_release.rst`` (release 1.4, whole sign-off)
     - 58e15c9, clean make signoff
     - GDS, whole sign-off, SIGNOFF PASS (30 checks)
     - +0.577
     - 0
     - +0.079
     - 35 (last report)
     - 0
     - 996,996 um2, 108.5 mW
   * - ``spare_release.rst`` (release 1.4, release bars)
     - 58e15c9 build, in the checkout
     - ``signoff run --release``: SIGNOFF PASS (32 checks), recorded
       figures matched
     - +0.577
     - 0
     - +0.079
     - 35 (last report)
     - 0
     - 996,996 um2, 108.5 mW
   * - ``spare_release.rst`` (release 1.3 stepping B, release bars)
     - 914ce1f build, in the checkout
     - ``signoff run --release``: SIGNOFF PASS (32 checks), recorded
       figures matched
     - +0.968
     - 0
     - +0.105
     - routing kept
     - 0
     - 109.7 mW
   * - ``window_fix_release.rst`` (release 1.5 edit, run 7)
     - 8a21417
     - edit routed, then whole sign-off stopped after ``electrical`` failed
       (28 pins over the slew limit, 6 over the load limit)
     - +0.385 (edit's own)
     - 0
     - +0.107 (edit's own)
     - 5 on the edit's nets
     - 0
     - 91 spares, no cell added
   * - ``window_fix_release.rst`` (release 1.5 edit, runs 8 to 16)
     - before 644a954
     - edit routed, timed with the kit's rules
     - -1.122 to +0.511
     - 
     - +0.106 to +0.108
     - 
     - 0
     - 0 to 22 pins over a limit
   * - ``window_fix_release.rst`` (release 1.5, whole sign-off)
     - 644a954, clean make signoff
     - GDS, whole sign-off, SIGNOFF FAIL (29 passed, goals: power 110.25 mW)
     - +0.581
     - 0
     - +0.080
     - 5 on the edit's nets
     - 0
     - 91 spares, no cell added, 110.25 mW
   * - ``window_fix_release.rst`` (one-cycle sweep, runs 17 to 22)
     - before f82ae77
     - edit routed, timed with the kit's rules; power check alone for runs
       18, 19 and 21
     - -0.771 to +0.512
     -
     - +0.106 to +0.108
     - 5 on the edit's nets
     - 0
     - 0 to 4 pins over a limit, 108.601 to 108.589 mW
   * - ``window_fix_release.rst`` (release 1.5, one-cycle sweep)
     - 68ed02c, clean make signoff
     - GDS, whole sign-off, SIGNOFF PASS (30 checks)
     - +0.581
     - 0
     - +0.080
     - 5 on the edit's nets
     - 0
     - 96 spares, no cell added, 108.59 mW
   * - ``window_fix_release.rst`` (release 1.5, release bars)
     - 68ed02c build, in the checkout
     - ``signoff run --release``: SIGNOFF PASS (32 checks), recorded
       figures matched
     - +0.581
     - 0
     - +0.080
     - 5 on the edit's nets
     - 0
     - 108.59 mW
