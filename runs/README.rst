====
Runs
====

One line per run that reached a stage worth recording. Slack is at the slow corner for setup and the fast
corner for hold, in ns; area is standard-cell area. The records below the table give cause and fix for the
runs that decided something. The project's own checks on the signed-off layouts are in
`own_checks_1.rst`_, and the
clean rebuild of both levels through ``make signoff`` in `clean_rebuild_1.rst`_. The rebuild after the two
levels' stage scripts were merged, the top's views and the hand-off checks are in `flow_common_1.rst`_. The spare cells of
release 1.4 are in `spares_1.rst`_, and the strict antenna deck on their layouts in `antenna_strict_2.rst`_.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first netlist (34,732 cells)
     - partition
     - global placement
     - +0.46
     - 0
     - -0.65 (no repair yet)
     - n/a
     - n/a
     - 58.3% placed
     - `partition_floorplan.rst`_
   * - first netlist, tree and repair
     - partition
     - global route
     - +0.47
     - 0
     - -0.73
     - 0
     - n/a
     - n/a
     - `partition_route.rst`_
   * - same, budgets read on the built tree
     - partition
     - global route
     - +0.84
     - 0
     - +0.10
     - 0
     - n/a
     - n/a
     - `partition_route.rst`_
   * - 33,620 cells, macros abutted
     - partition
     - detailed route
     - +0.70
     - 0
     - +0.09
     - 0
     - 29 TopVia1
     - n/a
     - `partition_route.rst`_
   * - rows a full halo from the macros, 0.84 um gap
     - partition
     - GDS
     - +0.61
     - 0
     - +0.08
     - 0
     - 0 (router)
     - 66% of the core
     - `partition_route.rst`_
   * - first full sign-off
     - partition
     - sign-off
     - +0.859
     - 0
     - +0.091
     - 0
     - 260 NW.b1
     - 614,530
     - `partition_signoff_1.rst`_
   * - second full sign-off, 2.10 um gap
     - partition
     - sign-off
     - +1.008
     - 0
     - +0.075
     - 0
     - 0
     - 619,667
     - `partition_signoff_2.rst`_
   * - third full sign-off, SIGNOFF PASS
     - partition
     - sign-off
     - +0.710
     - 0
     - +0.081
     - 0
     - 0
     - 619,217
     - `partition_signoff_3.rst`_
   * - top on the partition views, routing fences
     - top
     - GDS
     - +0.515
     - 0
     - +0.105
     - 0
     - 0 (router), 0 antenna
     - 68.9% of the band rows
     - `top_route.rst`_
   * - first full sign-off, SIGNOFF PASS
     - top
     - sign-off
     - +0.682
     - 0
     - +0.104
     - 0
     - 0
     - 455,200
     - `top_signoff_1.rst`_
   * - DR-17 netlist, signals from Metal1
     - top
     - detailed route
     - n/a
     - n/a
     - n/a
     - 497
     - 31 (router, Metal1 spacing)
     - 304,117 (synthesis, scan flops)
     - `review_fixes_1.rst`_
   * - DR-17 netlist, signals from Metal2
     - top
     - GDS
     - +0.45 (flow)
     - 0
     - +0.10 (flow)
     - 2,734
     - 0 (router)
     - 56.2% of the band rows
     - `review_fixes_1.rst`_
   * - fourth full sign-off, SIGNOFF PASS
     - partition
     - sign-off
     - +0.851
     - 0
     - +0.047
     - 0
     - 0
     - 612,150
     - `partition_signoff_4.rst`_
   * - second full sign-off, SIGNOFF PASS
     - top
     - sign-off
     - +0.442
     - 0
     - +0.074
     - 0
     - 0
     - 344,840
     - `top_signoff_2.rst`_
   * - release run, ``make signoff`` on a fresh clone
     - both
     - sign-off
     - +0.851 / +0.442
     - 0
     - +0.047 / +0.074
     - 0
     - 0
     - 612,150 / 344,840
     - `release_1.rst`_
   * - antenna deck with diodes counted per layer, release GDS
     - both
     - DRC (antenna only)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 / 0
     - n/a
     - `antenna_strict_1.rst`_
   * - release 1.1 ECO, first whole sign-off (``--record``)
     - ECO top
     - sign-off
     - +0.442
     - 0
     - +0.074
     - 0
     - 0
     - 344,848
     - `eco_1.rst`_
   * - release 1.1 run, ``make signoff`` on a fresh clone
     - partition, 1.0 top, ECO top
     - sign-off
     - +0.851 / +0.442 / +0.442
     - 0
     - +0.047 / +0.074 / +0.074
     - 0
     - 0
     - 612,150 / 344,836 / 344,848
     - `release_1_1.rst`_
   * - 133 MHz partition, first layout and whole sign-off
     - partition, 7.5 ns
     - sign-off (only ``record`` failed, no row yet)
     - +0.712 (flow +0.46)
     - 0
     - +0.075
     - 0
     - 0
     - 615,796
     - `grade_133_1.rst`_
   * - 133 MHz top, first layout
     - top, 7.5 ns
     - detailed route, stopped
     - flow +0.08 at global route
     - 0
     - flow +0.10
     - 0
     - 1 router marker at ``u_part1`` ``evt_idle``
     - n/a
     - `grade_133_1.rst`_
   * - 133 MHz top, exact-edge partition abstract, whole sign-off
     - top, 7.5 ns
     - sign-off (shift slack and ``levels`` failed)
     - +0.529 func, -11.735 shift
     - -739.4 shift
     - +0.110
     - 0
     - 0
     - 349,573
     - `grade_133_1.rst`_
   * - 133 MHz top, ``scan_en`` to ``pclk`` bounded to one shift period
     - top, 7.5 ns
     - sign-off, timing checks only
     - +0.529
     - 0
     - +0.110
     - 0
     - 0
     - 349,573
     - `grade_133_1.rst`_
   * - release 1.2 run, ``make signoff`` on a fresh clone
     - 116 MHz partition, 1.0 top, ECO top; 133 MHz partition and top
     - sign-off, all five SIGNOFF PASS
     - +0.851 / +0.442 / +0.442; +0.712 / +0.529
     - 0
     - +0.047 / +0.074 / +0.074; +0.075 / +0.110
     - 0
     - 0
     - 612,150 / 344,836 / 344,848; 615,796 / 349,573
     - `release_1_2.rst`_
   * - release 1.3 partition, attempt A: synthesis's groups of up to 6, 553 gates
     - partition, 7.5 ns
     - sign-off, power and timing checks
     - +0.840
     - 0
     - +0.084
     - 0
     - 0
     - not measured
     - `clock_gating_1.rst`_
   * - release 1.3 partition, attempt B: groups of up to 8, every-cycle loads left out
     - partition, 7.5 ns
     - sign-off, power and timing checks
     - +0.517
     - 0
     - +0.087
     - 0
     - 0
     - not measured
     - `clock_gating_1.rst`_
   * - release 1.3 partition, attempt C: ``buf_4`` leaves
     - partition, 7.5 ns
     - sign-off, power and timing checks
     - +0.803
     - 0
     - +0.061
     - 0
     - 0
     - not measured
     - `clock_gating_1.rst`_
   * - release 1.3 partition, attempt D: no ``buf_16`` inside the tree (taken back)
     - partition, 7.5 ns
     - sign-off, power and timing checks
     - +0.475
     - 0
     - +0.095
     - 0
     - 0
     - not measured
     - `clock_gating_1.rst`_
   * - release 1.3 partition, attempt E: one gate per enable, whole sign-off
     - partition, 7.5 ns
     - sign-off, SIGNOFF PASS, 35.42 mW
     - +0.732
     - 0
     - +0.087
     - 0
     - 0
     - 582,285
     - `clock_gating_1.rst`_
   * - release 1.3 top on the views of E, before the pin stubs joined
     - top, 7.5 ns
     - detailed route, 17 markers
     -
     -
     -
     - 0
     - 17
     -
     - `clock_gating_1.rst`_
   * - release 1.3 top, pin stubs joined, one gate per enable, whole sign-off
     - top, 7.5 ns
     - sign-off, SIGNOFF PASS, 153.54 mW
     - +0.164
     - 0
     - +0.075
     - 0
     - 0
     - 316,609
     - `clock_gating_1.rst`_
   * - hand-off constraints of each corner, written again on the 1.2 release build
     - 1.0, 1.1 and 1.2 hand-off folders
     - hand-off checks
     -
     -
     -
     -
     -
     -
     - `handoff_corners_1.rst`_
   * - release 1.3 run, ``make signoff`` on a fresh clone of 8df11f1
     - 116 MHz partition, 1.0 top, ECO top; 133 MHz gated partition and top
     - sign-off, all five SIGNOFF PASS, 60 of 60 steps
     - +0.851 / +0.442 / +0.442; +0.732 / +0.164
     - 0
     - +0.047 / +0.074 / +0.074; +0.087 / +0.075
     - 0
     - 0
     - 612,150 / 344,836 / 344,848; 582,285 / 316,609
     - `release_1_3.rst`_
   * - spares, ``make signoff-133`` of 1.4 on a fresh clone of 10585a1
     - 133 MHz spare partition and top
     - sign-off; partition failed only ``record``, top stopped after a capacitance miss
     - +0.637 / -
     - 0
     - +0.060 / -
     - 0
     - 0
     - 592,095 / -
     - `release_1_4.rst`_
   * - spares, whole sign-off runs of dfda711
     - 133 MHz spare partition and top (attempt 1)
     - sign-off; partition SIGNOFF PASS, top failed only ``goals`` (12.155 mW own logic)
     - +0.637 / +0.238
     - 0
     - +0.060 / +0.046
     - 0
     - 0
     - 592,095 / 328,829
     - `release_1_4.rst`_
   * - spares, top attempts 2 to 4 (power, slack, electrical, clocks)
     - 133 MHz spare top
     - partial sign-off; attempt 4 met 11.9 mW with 11.827 mW
     - +0.219 (3), +0.065 (4)
     - 0
     - +0.101 (3), +0.065 (4)
     - 0
     - \-
     - 325,727 (4)
     - `release_1_4.rst`_
   * - spares, whole sign-off of the top of attempt 4 (d11ecc9)
     - 133 MHz spare top
     - sign-off, SIGNOFF PASS (11.827 mW own logic); the flat timing check failed (-0.035 ns setup)
     - +0.065
     - 0
     - +0.065
     - 0
     - 0
     - 325,727
     - `release_1_4.rst`_
   * - spares, top attempts 5 to 10 (power, slack, electrical, clocks, parasitics)
     - 133 MHz spare top
     - partial sign-off; 6 failed ``electrical``, 7 and 8 missed 11.9 mW, 10 met it with 11.818 mW
     - +0.121 (5) to +0.458 (8), +0.361 (10)
     - 0
     - +0.042 (7) to +0.109 (6), +0.069 (10)
     - \-
     - \-
     - \-
     - `release_1_4.rst`_
   * - spares, whole sign-off of the top of attempt 10 (bbfddce)
     - 133 MHz spare top
     - sign-off, SIGNOFF PASS (11.818 mW own logic, block 153.90 mW); flat +0.262 / +0.033
     - +0.361
     - 0
     - +0.069
     - 0
     - 0
     - 329,555
     - `release_1_4.rst`_
   * - spares, ``make signoff-133`` of 1.4 on a fresh clone of f9d3303
     - 133 MHz spare partition and top
     - sign-off, both SIGNOFF PASS, 25 of 25 steps
     - +0.637 / +0.361
     - 0
     - +0.060 / +0.069
     - 0
     - 0
     - 592,095 / 329,555
     - `release_1_4.rst`_
   * - release 1.4 run, ``make signoff`` on a fresh clone of 52b72d1
     - 116 MHz partition, 1.0 top, ECO top; 133 MHz spare partition and top
     - sign-off, all five SIGNOFF PASS, 62 of 62 steps
     - +0.851 / +0.442 / +0.442; +0.637 / +0.361
     - 0
     - +0.047 / +0.074 / +0.074; +0.060 / +0.069
     - 0
     - 0
     - 612,150 / 344,836 / 344,848; 592,095 / 329,555
     - `release_1_4.rst`_
   * - spare trial, metal-only change on the routed partition
     - 133 MHz spare partition
     - partial sign-off (frozen, structure, equiv, routing, antenna, drc, lvs, slack), all passed; then whole
       runs, 30 passed and only ``record`` failed, and with ``--record`` SIGNOFF PASS
     - +0.637
     - 0
     - +0.060
     - 0
     - 0
     - 592,095
     - `spare_trial_1.rst`_
   * - release 1.5, router ECO on the 1.0 top, first whole sign-off with ``--record``
     - 116 MHz ECO top
     - sign-off, 31 passed, ``faults`` failed (the held ``chunk_tlast`` fault passed the first bench)
     - +0.441
     - 0
     - +0.074
     - 0
     - 0
     - 345,300
     - `router_eco_1.rst`_
   * - release 1.5, router ECO on the 1.4 top, first whole sign-off with ``--record``
     - 133 MHz ECO top
     - sign-off, SIGNOFF PASS (32 checks, own logic 11.825 mW)
     - +0.361
     - 0
     - +0.069
     - 0
     - 0
     - 330,060
     - `router_eco_1.rst`_
   * - release 1.5 run, ``make signoff-1.5`` on a fresh clone of cea3dfd, the 133 MHz ECO top's sign-off
       again on d439e0d
     - 116 MHz partition and ECO top; 133 MHz spare partition and ECO top
     - sign-off, 35 of 36 steps (the 133 MHz ECO top's goal bound not committed), then all four SIGNOFF PASS
     - +0.851 / +0.441; +0.637 / +0.361
     - 0
     - +0.047 / +0.074; +0.060 / +0.069
     - 0
     - 0
     - 612,150 / 345,300; 592,095 / 330,060
     - `release_1_5.rst`_

.. _partition_floorplan.rst: partition_floorplan.rst
.. _partition_route.rst: partition_route.rst
.. _partition_signoff_1.rst: partition_signoff_1.rst
.. _partition_signoff_2.rst: partition_signoff_2.rst
.. _partition_signoff_3.rst: partition_signoff_3.rst
.. _top_route.rst: top_route.rst
.. _top_signoff_1.rst: top_signoff_1.rst
.. _own_checks_1.rst: own_checks_1.rst
.. _clean_rebuild_1.rst: clean_rebuild_1.rst
.. _flow_common_1.rst: flow_common_1.rst
.. _review_fixes_1.rst: review_fixes_1.rst
.. _partition_signoff_4.rst: partition_signoff_4.rst
.. _top_signoff_2.rst: top_signoff_2.rst
.. _release_1.rst: release_1.rst
.. _antenna_strict_1.rst: antenna_strict_1.rst
.. _eco_1.rst: eco_1.rst
.. _release_1_1.rst: release_1_1.rst
.. _grade_133_1.rst: grade_133_1.rst
.. _release_1_2.rst: release_1_2.rst
.. _clock_gating_1.rst: clock_gating_1.rst
.. _handoff_corners_1.rst: handoff_corners_1.rst
.. _release_1_3.rst: release_1_3.rst
.. _release_1_4.rst: release_1_4.rst
.. _spare_trial_1.rst: spare_trial_1.rst
.. _spares_1.rst: spares_1.rst
.. _antenna_strict_2.rst: antenna_strict_2.rst
.. _router_eco_1.rst: router_eco_1.rst
.. _release_1_5.rst: release_1_5.rst
