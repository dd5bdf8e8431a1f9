Partition: first full sign-off run
==================================

The first whole ``signoff run signoff/ppc_part.toml`` passed 24 checks, among them slack at every mode and
corner, electrical, clocks, routing, antenna, grid, IR, LVS, equivalence, the RTL comparison and mutants. It
failed five:

::

    FAIL  coverage     lines 88.815 % (at least 90), branches 81.497 % (at least 90)
    FAIL  sdc          driver/func: cfg_addr[0] ... no [[timing.port]] gives its driver
    FAIL  gatesim      ppc_chunk_router.sv:145: partition 2 returned more chunk credits than it was given
    FAIL  drc          rule/NW.b1: 260 of 'Min. PWell width between NWell regions (different net) is 1.8 um'
    ERROR record       runs/signoff.csv has no row for ppc_part
    figures: setup_slack_ns=0.85867 hold_slack_ns=0.090973 power_mw=37.084 cell_area_um2=6.1453e+05

The sdc failure was in the configuration: the first port entry that matches binds, and the partition's own
budget entries came before the locked entry that gives the driver and load. Each entry now carries them.

The gate-level failure came from the top's RTL assertions, which the partition's testbench also runs.
Gate-level runs start from random state, and the router's credit check looked at that state in the first
cycle, before the reset's first clock edge had cleared it. The assertions are now held off while their block
is in reset. The netlist itself was not at fault.

The 260 NW.b1 markers lie along the 0.84 um gap between bank 1 and the checkpoint store: their NWells must
be 1.8 um apart. The gap is now 2.10 um (five tracks).

Coverage is open: the missing branches are mostly in the array's saturation and in configuration paths that
every run overwrites. The record row is written once the run passes the rest.

Not checked: DRC density (the check left it out), and the inside of the kit's SRAMs (black boxes in DRC and
LVS).
