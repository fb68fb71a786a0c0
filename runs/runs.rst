Runs
====

Slow-corner setup and fast-corner hold with 5% derates and the specification's
uncertainties. Placed figures use ideal clocks and placement parasitics, routed
figures come from the sign-off command's own extraction unless marked as the
flow's. DRC counts are the router's markers after detailed route. Area is the
standard-cell area with spares, without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first placement, 17 knots
     - f86a995
     - placed
     - -0.285
     - -3.059
     - -0.291 (fast, before tree)
     - 0
     - not routed
     - 725,657
     - 02
   * - east-region fences, 17 knots
     - f86a995
     - placed
     - -0.100
     - -0.276
     - -0.291 (fast, before tree)
     - 0
     - not routed
     - 725,657
     - 02
   * - 9 knots, plan growth factors
     - cd115d6
     - placed
     - +0.015
     - 0
     - -0.290 (fast, before tree)
     - 0
     - not routed
     - 611,413 logic
     - 03
   * - 9 knots, fixed outline
     - 83db205
     - placed
     - +0.023
     - 0
     - -0.292 (fast, before tree)
     - 0
     - not routed
     - 611,413 logic
     - 03
   * - first route and sign-off
     - 1d3bd84
     - routed, GDS
     - -2.052
     - -73.02
     - -0.081
     - 0
     - 0
     - 772,520
     - 04
   * - lane regions
     - ccd0fbc
     - placed
     - -0.009
     - -0.020
     - -0.292 (fast, before tree)
     - 0
     - not routed
     - see 05
     - 05
   * - clean checkout, make signoff
     - ccd0fbc
     - routed, GDS, sign-off
     - -1.094
     - -19.16
     - met
     - 0
     - 0
     - see 06
     - 06
   * - repaired back end, before ECO
     - ab65a8c
     - routed
     - -1.450
     - -7.49
     - -0.022
     - 0
     - 0
     - see 05
     - 05
   * - repaired back end with ECO, whole sign-off
     - ab65a8c
     - routed, GDS, views, sign-off
     - -0.250
     - -0.309
     - +0.040
     - 0
     - 0
     - 762,581
     - 06
   * - clean checkout after freeze, one ECO round
     - ad2839b, ECO of f37d0a6
     - routed, GDS, views, sign-off
     - -0.077
     - -0.151
     - -0.025
     - 0
     - 0
     - 790,402
     - 08
   * - second ECO round
     - d8a0cf4
     - routed, GDS, views, sign-off
     - +0.037
     - 0
     - +0.056
     - 0
     - 0
     - 790,719
     - 08
   * - clean run, area and margin changes
     - ac4fc3f
     - routed, GDS, views, sign-off
     - +0.006
     - 0
     - +0.057
     - 0
     - 0
     - 739,179
     - 09
   * - clean run, both steppings
     - 9602349
     - routed, GDS, views, A1 ECO, sign-off of both
     - -0.003
     - -0.003
     - +0.043
     - 0
     - 0
     - 742,511
     - 10
   * - third ECO round on a copy of that build
     - 22e769e (A1 table a693577)
     - ECO, GDS, views, A1 ECO, sign-off of both
     - +0.148
     - 0
     - +0.045
     - 0
     - 0
     - 742,589
     - 10
   * - clean run, port registers, third ECO round, fixed A1 ECO
     - 8e0fa24
     - routed, GDS, views, A1 ECO, sign-off of both
     - +0.151
     - 0
     - +0.0027
     - 0
     - 0
     - 742,287
     - 11
   * - release run, pending list removed, A1 bench
     - 0272dbb
     - routed, GDS, views, A1 ECO, sign-off and release of both
     - +0.151
     - 0
     - +0.0027
     - 0
     - 0
     - 742,287
     - 11
   * - streaming window recorded, build of 5dc9140 (layout inputs of 0272dbb)
     - 5dc9140
     - routed, GDS, views, A1 ECO, sign-off of both with --record
     - +0.151
     - 0
     - +0.0027
     - 0
     - 0
     - 742,287
     - 12
   * - release run 1.0.1, streaming power, hand-off SDC
     - 6eaff9e
     - routed, GDS, views, A1 ECO, sign-off and release of both
     - +0.151
     - 0
     - +0.0027
     - 0
     - 0
     - 742,287
     - 12
   * - release 1.1 first build: read skip, fraction copies, tie sharing, tree for power
     - d489c16
     - routed, GDS, views; A0 sign-off failed electrical (gate-copy scan enables), A1 ECO stopped on an antenna violation
     - -0.429 before ECO (flow), +0.163 after
     - 0
     - +0.084 (flow)
     - 0
     - 0
     - not signed off
     - 14
   * - same clone, ECO electrical repair over scan_en, A1 ECO antenna rounds
     - f64fbc6
     - routed, GDS, views, A1 ECO, sign-off of both with --record
     - +0.125
     - 0
     - +0.084
     - 0
     - 0
     - 697,722
     - 14
   * - release 1.1 design: rotation select copies, REN held high
     - 06ed4ba
     - routed, GDS, views, A1 ECO, sign-off of both (failed electrical: bank 1 SRAM clock slew), --record
     - +0.498 before ECO (flow), +0.469
     - 0
     - +0.081
     - 0
     - 0
     - not signed off
     - 15
   * - release run of e61b337: SRAM clock taps
     - e61b337
     - routed, GDS, views, A1 ECO, sign-off of both (failed DRC: one M2.b corner)
     - +0.376 before ECO (flow), +0.371
     - 0
     - +0.081
     - 0
     - 0 (the sign-off: 1 M2.b)
     - not signed off
     - 15
   * - release run 1.1: DRC repair stage
     - d85c7ea
     - routed, DRC repair, GDS, views, A1 ECO, sign-off and release of both
     - +0.376 before ECO (flow), +0.371
     - 0
     - +0.081
     - 0
     - 0
     - 709,142
     - 15
   * - hresetn write-data register
     - 82a3b3d
     - routed, DRC repair, GDS, views, A1 ECO, sign-off of both (record only failed, then renewed)
     - +0.567 before ECO (flow), +0.562
     - 0
     - +0.080
     - 0
     - 0
     - 710,546
     - 16
   * - release run 1.3: SRAM pin diodes
     - 8f894f5, checks at 2ef6915
     - routed, DRC repair, GDS, views, A1 ECO, sign-off, own checks with the strict antenna deck and release of both
     - +0.512 before ECO (flow), +0.513
     - 0
     - +0.075
     - 0
     - 0
     - 715,206
     - 17
