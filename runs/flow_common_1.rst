Common stage scripts, the top's views and the hand-off
======================================================

The clock-tree, global-route, detailed-route, finishing, placement, scan and ECO stages of both levels now
run from one script each under ``flow/common``, with the level's differences in its ``settings.tcl`` and in
two hooks (``scan_chains.tcl`` and ``antenna_diodes.tcl``). ``flow/ppc_top/setup.tcl`` went into
``flow/common/setup.tcl``, which reads the partition's views where ``PART_LEF`` and ``PART_LIB`` name them.
Settings that a common script reads lost their level prefix (``part_hold_margin`` is ``hold_margin``), and
the floorplan checks read the new names.

Rebuild against the baseline
----------------------------

A baseline was built first at commit 48c95c4 (``make gds-part views-part``, then ``make gds-top``). The
change was then built from an empty build folder, and the routed DEFs compared::

    diff build/reference/ppc_part/final.def build/ppc_part/final.def: no differences (786922 lines)
    diff build/reference/ppc_top/final.def build/ppc_top/final.def: no differences (585477 lines)

The netlists (``final.v``), the partition's GDS, abstract and three Liberty views were equal byte for byte
too, and so was every slack, DRC and antenna line of the stage logs.

=================================== ================== ==================
figure                              partition          top
=================================== ================== ==================
setup, finish stage (ns)            +0.54 both runs    +0.57 both runs
hold, finish stage (ns)             +0.09 both runs    +0.10 both runs
router violations, last pass        0 both runs        0 both runs
design area                         856,067 um2, 66%   5,880,155 um2, 92%
=================================== ================== ==================

Two differences between the levels had to be kept to get there. The top's stitching removed only tie cells
with a replaced scan output, where the partition's also removed buffers. The top's netlist drives
``scan_out[5:4]`` through two buffers, which the partition's rule would have removed. ``scan_unread_drivers``
keeps each level's rule, and the known weakness is listed in the README. The partition now also accepts a
clock gate as the driver of a register's clock net, as the top did. Neither level has such a net without a
tree, so nothing changed.

Probes on the content stamps: a comment added to ``flow/ppc_top/antenna_diodes.tcl`` reran the top's global
route, route, finish and GDS only, and one added to ``flow/common/finish.tcl`` reran finish and GDS at both
levels. The top's synthesis now depends on the stamps of the memory set and the partition's views rather than
their dates, so an edit to the Makefile no longer rebuilds the top. The ECO script ran on copies of both
routed databases (partition: WNS 0.44 to 0.54 ns, 695 cells added at the 0.10 ns hold margin; top at margin
0: no change), as in the ECO record.

Top views
---------

``make views-top`` writes the top's abstract and three Liberty views, one corner a session.
``make check-views-top`` held them to the routed DEF and netlist and read each around one instance:

::

    PASS: outline 3158.400 x 2105.460 um against the DEF's 3158.400 x 2105.460 um
    PASS: every signal pin on its DEF edge
    INFO: signal pins by edge: east 69, north 98, west 73
    PASS: VDD: USE POWER on TopMetal2, 34 shapes
    PASS: obstructions cover the whole block
    INFO: slow view: slowest clock to output 6.164 ns, clock insertion up to 2.241 ns
    INFO: fast view: slowest clock to output 2.724 ns, clock insertion up to 1.030 ns
    check_views: PASS
    views_use: ppc_top slow corner, 242 pins, 443 timing arcs, setup 5.012 ns and hold 0.468 ns at the pins

``make check-views-cases`` moved ``apb_paddr[10]`` to the south edge in a copy of the abstract::

    FAIL: every signal pin on its DEF edge: apb_paddr[10] on south, not north
    check_views: PASS        (the real abstract, same command)

Hand-off
--------

No whole sign-off run was made for this. The netlists and SPEF came from
``signoff run signoff/ppc_part.toml --only parasitics --out build/so_part_parasitics`` (72 s) and its top
counterpart (52 s), both on the baseline layouts, and ``make handoff`` was pointed at them with
``HANDOFF_PART_RUN`` and ``HANDOFF_TOP_RUN``.

============================== =========== ============================= ===========
file                           bytes       file                          bytes
============================== =========== ============================= ===========
ppc_part.gds                   45,701,640  ppc_top.gds                   80,463,664
ppc_part.lef                   349,714     ppc_top.lef                   95,942
ppc_part.slow.lib              552,425     ppc_top.slow.lib              717,922
ppc_part.typ.lib               556,863     ppc_top.typ.lib               714,191
ppc_part.fast.lib              560,397     ppc_top.fast.lib              732,475
ppc_part.v                     4,832,125   ppc_top.v                     3,411,105
ppc_part.slow_1p08V_125C.spef  39,558,816  ppc_top.slow_1p08V_125C.spef  29,586,386
ppc_part.typ_1p20V_25C.spef    39,558,813  ppc_top.typ_1p20V_25C.spef    29,586,383
ppc_part.fast_1p32V_m40C.spef  39,558,816  ppc_top.fast_1p32V_m40C.spef  29,586,386
ppc_part.func.sdc              70,367      ppc_top.func.sdc              106,110
ppc_part.shift.sdc             70,071      ppc_top.shift.sdc             105,550
============================== =========== ============================= ===========

::

    check_gds_cells: ppc_top holds 4 of ppc_part, 1512.96 x 865.62 um, 1603049 Metal1 shapes inside
    check_no_512x64: 22 of 22 expected files present
    check_no_512x64: 6 views scanned, 0 with the 512x64 macro

``make check-512-cases`` planted a netlist, LEF and GDS naming the macro, and took one file out of a copy
of the hand-off::

    FAIL: build/checks/plant_512x64/ppc_top.gds names RM_IHPSG13_1P_512x64
    FAIL: build/checks/plant_512x64/ppc_top.lef names RM_IHPSG13_1P_512x64
    FAIL: build/checks/plant_512x64/ppc_top.v names RM_IHPSG13_1P_512x64
    check_no_512x64: 3 views scanned, 3 with the 512x64 macro
    FAIL: build/checks/handoff_less_one/ppc_top.shift.sdc is missing or empty
    check_no_512x64: 21 of 22 expected files present

Written constraints
-------------------

The written SDC files name no path and source nothing. The timer names the slow library in each
``set_driving_cell``, which a session of the fast corner does not have, so the writer drops that library
name. ``make check-handoff-sdc`` timed the hand-off netlists and parasitics with the kit's Liberty, the top
on the partition's views:

========= ====== ====== ================ ================ ================ ================
level     mode   corner setup committed  setup written    hold committed   hold written
========= ====== ====== ================ ================ ================ ================
ppc_part  func   slow   0.4464           0.4464           0.2485           0.2485
ppc_part  func   fast   2.1255           2.1234           0.0640           0.0640
ppc_part  shift  slow   13.9974          14.0008          0.2485           0.2485
ppc_part  shift  fast   15.0725          15.0747          0.0640           0.0640
ppc_top   func   slow   0.4286           0.4286           0.3108           0.3108
ppc_top   func   fast   3.1063           3.1116           0.0903           0.0903
ppc_top   shift  slow   0.9059           0.9059           0.3108           0.3108
ppc_top   shift  fast   5.5515           5.5515           0.0903           0.0903
========= ====== ====== ================ ================ ================ ================

Every hold slack agrees, and so does the setup slack that binds (functional mode, slow corner). The rest
differ by up to 5.3 ps on port paths, because the written file holds the reference pin chosen for both
corners together, while the committed constraints choose one in each session of one corner.

Timing from the hand-off
------------------------

``make handoff-timing`` timed the top flat from the hand-off folder, the partitions as their netlists with
their own parasitics. The sign-off figures are from ``signoff run signoff/ppc_top.toml --only slack``
on the same layout, which reads the flow platform's cell Liberty and times the partitions by their views.
The same session with the partitions as views and that Liberty gave the sign-off figures to 0.1 ps.

================================= =========== =========== =========== ===========
session                           func setup  func hold   shift setup shift hold
================================= =========== =========== =========== ===========
sign-off, ``--only slack``        0.6817      0.1039      1.1835      0.1039
hand-off, views, sign-off Liberty 0.6817      0.1039      1.1835      0.1039
hand-off, views, kit Liberty      0.4286      0.0903      0.9059      0.0903
hand-off, flat, kit Liberty       0.4286      0.0640      0.9059      0.0640
================================= =========== =========== =========== ===========

Setup is at the slow corner and hold at the fast one, in ns. The flat hold of 0.064 ns is the partition's
own fastest path, the same figure as the flat timing check.

Not checked
-----------

The hand-off came from ``--only parasitics`` runs, not a whole sign-off, and no whole sign-off ran on the
rebuilt layouts, which are the signed-off ones byte for byte. The writer leaves warnings of its own read in
its log (the top's shift mode warns of tied pins on the partition models), and only the open timer's
read in the comparison is held to be free of warnings.
