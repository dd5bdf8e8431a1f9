Release 1.5: the chunk decision at the port, both grades
=======================================================

Release 1.5 makes the chunk router judge each beat as it transfers on the port, as a functional ECO on the
released top of each grade (``runs/router_eco_1.rst``). This record holds its release run.

Release run
-----------

``make signoff-1.5`` on a fresh clone of commit cea3dfd, with an empty build folder, in a bare environment
(``env -i`` with PATH, an empty HOME, PDK_ROOT and FLOW_HOME). It builds each grade's partition and runs its
sign-off, builds the released top's layout, then the ECO, its sign-off, the own checks on its layout and
its hand-off. It started at 18:25 UTC, was the only sign-off on the machine, and took 95 minutes. 35 of its 36 steps
passed::

    PASS part-layout (58 s)
    PASS part-signoff (966 s)
    PASS top-layout (40 s)
    PASS router-layout (36 s)
    PASS router-signoff (1247 s)
    PASS check-flat-router (17 s)
    PASS check-floorplan-router (5 s)
    PASS check-scan-router (12 s)
    PASS check-reset-router (2 s)
    PASS check-skew-router (5 s)
    PASS check-current-router (3 s)
    PASS check-ir-router (1 s)
    PASS check-views-router (1 s)
    PASS handoff-router (16 s)
    PASS check-handoff-sdc-router (326 s)
    PASS handoff-timing-router (30 s)
    PASS check-512-router (1 s)
    PASS part-133-layout (57 s)
    PASS part-133-signoff (1071 s)
    PASS top-133-layout (60 s)
    PASS router-layout-133 (34 s)
    FAIL router-signoff-133 (1207 s)
    PASS check-flat-router-133 (20 s)
    PASS check-floorplan-router-133 (6 s)
    PASS check-scan-router-133 (12 s)
    PASS check-reset-router-133 (3 s)
    PASS check-skew-router-133 (5 s)
    PASS check-current-router-133 (5 s)
    PASS check-ir-router-133 (1 s)
    PASS check-views-router-133 (2 s)
    PASS check-clock-gates-router-133 (9 s)
    PASS check-spares-router-133 (5 s)
    PASS handoff-router-133 (16 s)
    PASS check-handoff-sdc-router-133 (374 s)
    PASS handoff-timing-router-133 (34 s)
    PASS check-512-router-133 (1 s)

The failed step was the 133 MHz ECO top's sign-off, on one goal::

    FAIL  goals        9 of 10 items passed, 0 s
            fail nets_rerouted: 107 (at most 106)
    SIGNOFF FAIL ppc_top_133_router (not signed off): 32 passed; failed: goals; not applicable: rebuilt

The bound had been raised to 112 in the working tree, a third above the 84 nets that the final stage
rewires, before the level's first whole sign-off run, but not committed, so the clone held the 106 set for
the stage's earlier 79 nets. The bound was committed (d439e0d), pulled into the clone, and the level's
sign-off was run again there on the same build, as the only sign-off on the machine.

Verdicts::

    SIGNOFF PASS ppc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top_router: 32 passed; not applicable: lock, rebuilt
    SIGNOFF PASS ppc_part_133_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top_133_router: 33 passed; not applicable: rebuilt (the run again on d439e0d, 17 minutes)

The clone stood in a folder with no copy of the locked limits beside it, so ``lock`` had nothing to judge in
the first two runs. A link to them was made before the 133 MHz runs started, which then checked the lock.
``signoff lock`` in the working tree gave LOCK PASS, and CI runs the lock at every landing.

The runs rebuilt the layouts of the development build byte for byte (partition GDS and DEF, 1.0 top DEF,
both ECO tops' DEF, GDS, netlist, LEF and Liberty), and the partition GDS of the 1.5 hand-off is the
45,215,900 bytes of release 1.0.

Figures
-------

======================================== ========================== ==========================
figure                                   116 MHz top                133 MHz top
======================================== ========================== ==========================
setup, slow corner                       +0.44096 ns                +0.36095 ns
hold, fast corner                        +0.07388 ns                +0.068987 ns
power, sustained workload                188.66 mW                  153.91 mW, own logic 11.825 mW
cells at synthesis                       13,411                     9,700
cell area, routed                        345,300 um2                330,060 um2
``[frozen]`` cells added, removed        54, 11                     56, 7
``[frozen]`` nets rerouted               113                        107
flat timing, setup and hold              +0.446, +0.032 ns          +0.273, +0.032 ns
grid current, static drop with part.     10.5%, 0.171%              10.7%, 0.157%
hand-off constraints against committed   2.4 ps                     7.0 ps
======================================== ========================== ==========================

The partitions gave the figures of their releases: 116 MHz setup +0.85144 ns, hold +0.046746 ns, 42.207 mW;
133 MHz setup +0.63713 ns, hold +0.059624 ns, 35.498 mW.

The released tops
-----------------

``make signoff-1.5`` runs neither the 1.0, 1.1 and 1.4 tops' sign-offs nor their own checks and
hand-offs, which ``make signoff`` does. Their sources and scripts are unchanged, but for the ECO stage, after
whose changes the 1.1 top rebuilt byte for byte, also in the clone. After the release run their sign-offs
were run in the same clone, one at a time, with the 1.1 ECO built there first (``make gds-eco
views-eco``)::

    SIGNOFF PASS ppc_top: 31 passed; not applicable: frozen, rebuilt, faults                (16 minutes)
    SIGNOFF PASS ppc_top_eco: 33 passed; not applicable: rebuilt                            (19 minutes)
    SIGNOFF PASS ppc_top_133_spare: 31 passed; not applicable: frozen, rebuilt, faults      (16 minutes)

Their figures equal those of release 1.4's record: setup +0.44175, +0.44168 and +0.36095 ns, hold +0.07388,
+0.07388 and +0.068987 ns, power 188.66, 188.66 and 153.90 mW (own logic of the 133 MHz top 11.818 mW).
Their own checks then ran in the clone as ``make signoff`` runs them (floorplans, scan shift, reset, skew,
flat timing, current, drop, views and view cases, clock gates, spares and spare cases, hand-offs of 1.0,
1.1 and 1.4 with the 512x64 checks, constraint comparisons and hand-off timing). All 50 passed. The written
constraints agreed with the committed ones within 2.6 ps (1.0), 2.5 ps (1.1) and 8.2 ps (1.4), against
10 ps allowed.

Strict antenna deck
-------------------

The kit's antenna deck, edited at run time to credit a diode only through the layers that join it, as in
``antenna_strict_2.rst``, found 0 violations on each 1.5 top's GDS from the release run (116 MHz in 16
minutes, 133 MHz, with the partitions, in 17).

CI
--

``.ci/run`` on a fresh clone of d439e0d with ``env -i`` and an empty HOME: 28 passed, 0 failed, in 512 s,
with the lock, design and bench of both 1.5 tops and their early constraint checks among them. On 4296905
it had passed 28 of 28 in 628 s.
