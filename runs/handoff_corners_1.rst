Hand-off constraints of each corner
===================================

The written hand-off constraints resolve the committed ones on the routed database, with the parasitics of
the signed-off run, so that they read without the sign-off command's procedures. Release 1.2 wrote one file
a mode in a session with the slow and fast corners both loaded. The port budgets count from the mean clock
arrival, which the sign-off's helper turns into a ``-reference_pin``. With two corners loaded the writer got
one pin for both, while the committed constraints pick the register nearest the mean in each session of one
corner. At the 133 MHz top that pin sat on another branch of the tree than the slow session's, and
``make GRADE=133 check-handoff-sdc`` failed::

    ppc_top func slow setup: 0.3958 ns written against 0.3800 committed (15.8 ps, 10 ps allowed)

The writer now loads one corner a session, named by ``HANDOFF_CORNER``, with that corner's parasitics, and
writes ``<level>.<mode>.<corner>.sdc`` for slow, typ and fast, 12 files a hand-off folder. The comparison
times each corner's file against the committed constraints at that corner, the typical corner included, and
keeps its bound of 10 ps. The row in ``signoff/pending`` is gone.

The writer was run again on the build folders of the release 1.2 run (1.0, the 1.1 ECO and the 133 MHz grade
of release 1.2), and the comparison gave (setup slack in ns, committed and written; hold equal where not
shown):

=============== ================= ================= =================
level, mode     slow              typ               fast
=============== ================= ================= =================
1.0 part func   0.5701 / 0.5701   1.6713 / 1.6717   2.1627 / 2.1627
1.0 part shift  13.8130 / 13.8136 14.5951 / 14.5947 15.0364 / 15.0365
1.0 top func    0.3211 / 0.3185   1.9547 / 1.9530   2.9232 / 2.9224
1.0 top shift   2.1680 / 2.1680   4.6780 / 4.6780   6.0871 / 6.0871
1.1 top func    0.3210 / 0.3185   1.9547 / 1.9530   2.9233 / 2.9224
1.1 top shift   2.1306 / 2.1306   4.6579 / 4.6579   6.0765 / 6.0765
1.2 part func   0.4160 / 0.4160   1.7300 / 1.7305   2.1133 / 2.1131
1.2 part shift  13.5403 / 13.5386 14.3382 / 14.3377 14.7705 / 14.7708
1.2 top func    0.3800 / 0.3777   1.7042 / 1.7016   2.3494 / 2.3488
=============== ================= ================= =================

The 1.1 partition is the 1.0 partition. At 1.2 the top's shift setup is equal at every corner and its fast
hold reads 0.0920 and 0.0929 ns. The largest difference is now 2.6 ps in every release (7.6 ps at 1.0 and
15.8 ps at 1.2 before). What remains comes from the choice of the register near the mean: the writer runs in
the layout tool with the kit's cell Liberty, and the sign-off's sessions read the flow platform's copy in
their own timer. They agree on most ``pclk`` pins and not on most ``clk`` pins. At the 1.2 slow corner, for
example, the sign-off picks ``u_core_regs.transition[21][9]`` and the writer ``transition[24][4]``.

Masking the reference pins and the timer's line of libraries, the new files equal the old ones line for
line. The pins that the written constraints name (all ``/CLK``) changed as follows:

===================== ================================== ================================== ============================================== ===============================================
level                 old, both corners                  slow                               typ                                            fast
===================== ================================== ================================== ============================================== ===============================================
1.0 and 1.1 part, clk ``u_core.u_array.x4_1[0][2]``      ``u_core.u_sram_if.checkpoint[5]`` ``u_core.u_sequencer.frame_ll[17]``            ``u_core.u_array.x4n_2[2][9]``
1.0 top, pclk         ``u_apb_regs.apb_prdata[6]``       ``apb_prdata[13]``                 ``apb_prdata[3]``                              ``apb_prdata[12]``
1.0 and 1.1 top, clk  ``u_pulse_merge.record_data[55]``  ``u_chunk_router.chk_data[198]``   ``u_pulse_merge.g_skid[0].u_skid.entry[0][2]`` ``u_pulse_merge.g_skid[1].u_skid.entry[3][16]``
1.1 top, pclk         ``u_apb_regs.hold_wdata[8]``       ``apb_prdata[13]``                 ``hold_wdata[1]``                              ``apb_prdata[20]``
1.2 part, clk         ``u_core.u_array.weight[0][0][0]`` ``weight[1][3][3]``                ``u_emission.collected[2][21]``                ``u_core.u_array.weight[4][3][9]``
1.2 top, pclk         ``u_apb_regs.hold_addr[3]``        ``hold_addr[3]``                   ``apb_prdata[20]``                             ``apb_prdata[21]``
1.2 top, clk          ``u_core_regs.error_flags[3]``     ``u_core_regs.transition[24][4]``  ``u_core_regs.counter[1][0][1]``               ``u_pulse_merge.pulse_tdata[41]``
===================== ================================== ================================== ============================================== ===============================================

So the written constraints of 1.0 (``build/handoff``) and 1.1 (``build/handoff-1.1``) change too: each mode's
file becomes three, with the reference pins above. The other 18 files of each hand-off folder kept their
checksums, both folders pass the partition check of the top's GDS and the 512x64 check with 30 of 30 files,
and a second run of the writer gave the same files byte for byte.

Timed from the hand-off folders with the partitions as their Liberty views and the platform's Liberty, the
top's functional setup now equals the sign-off figure within 0.6 ps (1.0: 0.4416 ns against 0.4417, fast
3.0026 against 3.0029; 1.1: 0.4416 and 3.0025; 1.2: 0.5297 against 0.5291, fast 2.4027). Before, 1.0 and 1.1
read up to 6 ps apart. With the partitions as their netlists, 1.0 gives 0.3024 ns slow and 2.9298 fast, and
1.2 gives 0.3777 and 2.3488.

A first make rule wrote the three corners of a mode in one recipe. GNU make rebuilt it on every call because
of the content stamps, so each file has a rule of its own whose stem is ``<mode>.<corner>``. Each file then
depends on the constraints of both modes and the parasitics of every corner, which costs about 1.5 s a
rewrite. Not run here: ``make check`` and a whole ``make signoff`` with the new files, which the release run
of 1.3 does.
