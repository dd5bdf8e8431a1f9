ECO run 1: release 1.1 on the routed top
=========================================

Release 1.1 makes a write to a read-only register (``STATUS`` and the 24 counters) complete with
``apb_pslverr``. The 1.0 RTL, flow and databases stay as released, and the change is made as a functional
ECO on the 1.0 top's routed database (``make gds-eco``). The figures below are from the release run of
1.1, ``make signoff`` on a fresh clone of commit 616f077 (``release_1_1.rst``), unless a line names another run.

The change
----------

``eco/rtl.patch`` touches one file, ``ppc_core_regs.sv``: one line changed and five added (a declaration,
the ``read_only`` decode and a two-line comment). The register file's refusal flag now also covers a write
whose address decodes to ``STATUS`` or a counter. The flag is loaded into ``error_hold`` with the read data,
so the bus timing of the transfer does not change. ``eco/tb.patch`` changes the ``apb`` run's three
read-only writes to expect the error and adds ``test=readonly`` (``tb/README.rst``). The reference model has
no APB registers, so it needed no change.

Synthesis of the patched top gave 13,388 cells against 1.0's 13,358, because the logic optimizer
restructures logic that did not change. ``flow/ppc_top_eco/cones.py`` therefore compares the two netlists
by value: both are simulated on the same 65,536 random values at every register output, port and macro
output, and every endpoint is compared (register, macro and kept-module inputs, output ports)::

    cones: 11072 endpoints, 1 changed, 3 gates copied, 8 old nets reused
    cones: changed u_core_regs.error_hold$_DFFE_PP_/D

The changed cone is taken from the new netlist back to the first nets whose values some net of the 1.0
netlist also has. That leaves three gates (``sg13g2_o21ai_1``, ``sg13g2_a221oi_1``, ``sg13g2_nand2_1``)
joined to eight nets that the layout already has. This is the patch's synthesized size. The goals below
follow from it by the formulas in the table. They were written after a trial of the stage on a copy of the
database, whose figures they then bounded, and before the first whole ECO sign-off run.

The ECO stage
-------------

``flow/ppc_top_eco/patch.tcl`` reads the 1.0 top's ``route.odb``, adds the three gates and their nets,
moves ``error_hold``'s D pin onto the new cone and removes each gate left without a load. It places each new
gate at the middle of the cells it connects to, clears the fill within 8 um of that spot, and legalizes
with every other cell locked. An incremental global route and a detailed route then wire the nets whose
pins changed::

    eco: u_core_regs.error_hold$_DFFE_PP_/D from _10449_ to eco_net_0
    eco: cells added 3 (eco_0 eco_1 eco_2)
    eco: cells removed 2 (_20454_ _20452_, masters sg13g2_o21ai_1 sg13g2_a21oi_1)
    eco: fill cleared 32, fill placed 39
    eco: nets rewired 11
    eco: antenna rounds 0
    eco: runtime 5 s

The router's first pass left 7 spacing and short markers on Metal2 and Metal3 and the second cleared them.
The removed gates are the 1.0 next-state cone of ``error_hold`` (``_20452_`` fed ``_20454_``, which fed the
D pin). They are listed under ``except`` of ``[frozen]``.

Frozen figures and goals
------------------------

================ ======== ===== =========================================================================
figure           result   goal  derivation
================ ======== ===== =========================================================================
cells_added      3        <= 6  the three gates of the cone, plus one antenna diode for each new net
cells_removed    2        <= 3  the new cone replaces at most as many old gates as it has itself
cells_resized    0        0     the ECO resizes nothing
cells_moved      0        0     every start cell is locked
nets_rerouted    16       <= 26 twice the 13 pins of the cone's gates, since the router may reroute a
                                neighbour for each net that it wires
================ ======== ===== =========================================================================

The sign-off command counts no fill, so the 32 fill cells cleared and 39 placed do not appear. ``[frozen]``
kept ports, pins, pin order, outline, clock tree and placement: 0 changes each, with the two removed gates
excepted.

Timing before and after
-----------------------

========================================= ============================ ============================
check                                     1.0 (release run 1.0)        1.1
========================================= ============================ ============================
func setup, slow                          +0.44175 ``scan_en`` to      +0.44168, same path
                                          ``u_part2/scan_en``
func hold, fast                           +0.07388 ``stage_data[41]``  +0.07388, same path
                                          to FIFO bank 1 ``A_DIN[41]``
shift setup, slow                         +2.3703 ``hold_addr[0]`` to  +2.3335, same path
                                          ``cfg_wdata[23]``
shift hold, fast                          +0.073906, as func hold      +0.073906, same path
func setup, slow, no scan port or pin     +0.5733 FIFO bank 0          +0.5733, same path
                                          ``A_DOUT[13]`` to
                                          ``spare_data[13]``
========================================= ============================ ============================

All figures are in ns. The first four come from the sign-off runs. The last line answers review finding
DR-18. It is the worst functional-mode setup path that neither starts nor ends at a scan port, a
scan flop's scan data or enable pin, or a partition's scan pin. The hand-off timing session reports it
with the partitions as their Liberty views and the platform's cell Liberty, which matches sign-off within
6 ps (``make handoff-timing-eco``). The 1.0 figure comes from the same session on the 1.0 hand-off.

The shift-mode path lost 37 ps. It runs from the APB hold address through the address decode into the
configuration bus, and the new ``nand2_1`` and ``a221oi_1`` load two of the decode nets. The functional
paths moved by 0.2 ps at most.

Sign-off and own checks
-----------------------

::

    SIGNOFF PASS ppc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ppc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ppc_top_eco: 33 passed; not applicable: rebuilt

DRC 0 violations, LVS clean, antennas clean. ``equiv`` proved all 3,340 registers' next states, clocks
and resets and all 952 macro inputs of the ECO netlist equal to the resynthesized one, so the random
values of ``cones.py`` are not what the result rests on. The patched bench passed all 16 bench items, with
coverage of 100% lines and 99.6% branches and mutants 93.3% (28 of 30, two proved equivalent) and 100% of
control mutants. The two survivors are the ones listed for 1.0. The fault ``read_only_error_dropped``, which
takes the new term out of the patched copy, was caught by the bench::

    pass read_only_error_dropped: caught by bench:run/test=apb,readonly: BENCH FAIL test=apb,readonly
    errors=10, after: [28211000] ERROR APB write 004 <- 00000000: pslverr 0 cut 0, expected pslverr 1

The project's own checks on the ECO layout all passed: flat timing across the hierarchy (func setup
+0.447 ns, hold +0.032 ns), clock skew, scan shift through the six chains, the four-state reset on the
patched RTL and the ECO netlist, current density (worst 10.5%), static drop (0.170% of 3% with the
partition) and the floorplan checks (``release_1_1.rst``). The first whole ECO sign-off run, made before
the release run with ``--record``, gave the same figures.

What failed on the way
----------------------

- The router's own netlist update, given the patched top's synthesized netlist, took the design to that
  netlist in full. It swapped all scan flops back to plain flops and rewired 7,745 nets
  (``tools/README.rst``). The stage builds only the changed cone instead.
- A structural comparison of the two netlists, even with buffers and inverter pairs ignored, found 1,955
  of 11,072 endpoints with another cone, because synthesis restructures logic that did not change.
  Comparing by value found one.
- ``check-floorplan-eco`` at first failed ("2 plain, 2 off the chains") because it named the synchronizers
  from the resynthesized netlist, where one reset synchronizer module carries another name
  (``ppc_reset_sync$1``). The layout keeps the 1.0 cells, so the check reads the 1.0 netlist.
- The hand-off timing session's new report of the worst functional path first crashed the timer, because
  it read the path's slack after printing the path, and then stopped at a path that ends at the
  partition's ``pls_data`` output port. That second fault stopped the first start of the release run
  (``release_1_1.rst``). The session now reads every property before the report and reports to the
  endpoint object.
- ``cones.py`` was seen to refuse two equal netlists ("cones: no endpoint changed", exit 1).

Not checked
-----------

- ``cones.py`` finds a changed endpoint on random values. A change that those values never excite would
  be missed there, and only the sign-off ``equiv`` check would catch it. It compares kept modules (the
  synchronizers) at their pins only, which ``equiv`` also covers.
- The read data of a refused read-only write is the register's contents, as for any write in 1.0. The
  interface document defines zero read data only for accesses that the core-in-reset flag refuses, so the
  bench leaves it unchecked.
- The write in the first ``pclk`` cycle after ``presetn`` is refused by the core-in-reset flag in both
  releases, so that step cannot tell 1.0 from 1.1.
