Metal-only change on the spares of the routed partition, trial 1
================================================================

The trial shows that the spares of release 1.4 can be used without a base-layer change. It starts from the
routed 1.4 partition (``build/ppc_part_133_spare/route.odb``, from which ``final.def`` is written, MD5
``bdf1bd25b786759081cd375b522b8e8c``, the database that a fresh clone rebuilt byte for byte), inserts a spare
inverter pair as a buffer into a net, and routes the touched nets again in the metal and via layers alone.
The function does not change. ``make GRADE=133 metal-eco-part`` runs it into
``build/ppc_part_133_spare_trial``. The stage (``flow/common/metal_eco.tcl``) takes the change as a script of
its own (``METAL_ECO_CHANGE``, here ``flow/ppc_part/spare_trial.tcl``), so a later functional fix reuses it
with another script and folder name (``METAL_ECO_NAME``).

The change
----------

The change script looks for a plain signal net with one driver and two to four logic loads whose driver lies
within 20 um of a gate group with both inverters still spare, and takes the first one:

============================== ====================================================================
item                           trial
============================== ====================================================================
net                            ``_02689_``, driven by ``_26596_/Y`` (``sg13g2_nor2_1``)
loads moved                    ``_26605_/B``, ``_26599_/A``
spares used                    ``spare_g58_inv_1_0``, ``spare_g58_inv_1_1``, 1.9 um from the driver
inputs freed                   both inverter inputs, off the tie net ``spare_g58_low_0``
new nets                       ``trial_buffer_mid`` (between the inverters), ``trial_buffer_out``
                               (second inverter to the old loads)
nets touched and rerouted      4: ``_02689_``, ``trial_buffer_mid``, ``trial_buffer_out``,
                               ``spare_g58_low_0``
new wire                       35 um (Metal1 3, Metal2 10, Metal3 21), 15 vias
setup slack at the driver      1.026 ns before, 1.022 ns after (the stage's estimate)
stage run time                 17 s, then the GDS merge
============================== ====================================================================

The stage destroys the wiring of the four nets only, holds every other net's wires, and runs an incremental
global route and the detailed router on them. The router left 0 violations and the antenna check found 0.
The stage fails if any instance was added, removed, moved or changed master, or if the filler cells
changed; it reported 0 of each. No antenna diode can be added, so a violation would have to be mended by
routing the net again on a higher layer.

Sign-off
--------

``signoff/ppc_part_133_spare_trial.toml`` has the partition's limits, the 1.4 synthesized netlist as its
reference, and a ``[frozen]`` table started from the 1.4 ``final.def`` that keeps ``base_layers``,
``logic``, ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and ``clock_tree``, with goals of 0
cells added, removed, resized and moved and at most 4 nets rerouted (the four that the change touches). It was
run with ``--only frozen,structure,equiv,routing,antenna,drc,lvs,slack`` (``-j 4``, 33 minutes, most of it
DRC and LVS):

============ ======================= =============================================================
check        result                  figures
============ ======================= =============================================================
frozen       8 of 8 passed           cells added 0, removed 0, resized 0, moved 0, nets rerouted 4
structure    7 of 7 passed
equiv        6 of 6 passed           against the 1.4 synthesized netlist, ``scan_en`` at 0
routing      6 of 6 passed           router violations 0
antenna      1 of 1 passed
drc          3 of 3 passed           DRC violations 0
lvs          11 of 11 passed
slack        42 of 42 passed         setup +0.637 ns, hold +0.060 ns (fast), as in the 1.4 base
============ ======================= =============================================================

A whole run of the same configuration followed (``-j 4``, 44 minutes, beside the top's whole run for part of
the time). Every check passed but ``record``, because ``runs/signoff.csv`` has no row for the trial yet:

    SIGNOFF FAIL ppc_part_133_spare_trial (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Its power was 35.498 mW and its worst slacks those of the base. A second whole run, with ``--record``
(``-j 8``, 30 minutes, alone on the machine, commit 5b3e01f), passed every check and wrote the trial's 14 rows
of ``runs/signoff.csv``:

    SIGNOFF PASS ppc_part_133_spare_trial: 30 passed; not applicable: rebuilt, levels, faults, record

with the same figures: 35.498 mW, setup +0.637 ns, hold +0.060 ns. Its ``record`` check compares against those
rows from the next run on.

On the way, a plain incremental route moved a neighbour's wire. The stage now makes every other net special
while the detailed router runs and puts the wires back afterwards, and it frees a held net only where the
router's markers name it, logging it (none on this base; one on an earlier build of the base, where the
bound of 4 nets would have needed 5).

What the trial does not show
----------------------------

The trial moves no logic: a functional fix would also need a patched RTL and testbench, as in the release
1.1 ECO, and its nets may run 150 um to a spare, where the trial's ran 2 um. It was run at the partition
only; the stage is written for either level, but the top has no make rule or trial of its own. The spare
check is not run on the trial's DEF, since two spares there are no longer spare.
