ECO run 1: release 1.5 on both released tops
============================================

Release 1.5 makes the chunk router judge each beat in the cycle it transfers on the port, as the interface
gives under "Chunk stream". The change is a functional ECO on the routed top of each grade: the 1.0 top for
the 116 MHz grade, which takes the 1.1 change in the same stage, and the 1.4 top for the 133 MHz grade. The
partitions are unchanged. Figures are from the whole sign-off runs of the two ECO levels made with
``--record`` in the development build, unless a line names another run.

The fault
---------

The router decided drop or send for the beat at the head of its two-entry slice, with the outstanding count
of that cycle. The request arbiter reports a ``creq`` transfer one cycle later (``request_sent``), which
matches the port rule only for a beat that moves straight through the slice. A beat that waits behind
another partition's beat without credit was judged against requests that transferred after it:

- a stray beat for partition p one to three cycles before p's first request became beat 0 of the requested
  chunk, which p then dropped as unmarked (``ERR_MARK(p)`` + 1, ``DROPPED(p)`` + 0, no records). With
  ``chunk_tlast`` it ended the request instead;
- beat 0 sent on the edge of its own request was taken, and the chunk called, where the interface drops it.

The bench's new ``stray`` test shows both on the released RTL, in the four-state simulator::

    [125701000] ERROR partition 1: 10 records never came
    [128531000] ERROR ERR_MARK(1) (128) reads 00000001, expected 00000000
    [128911000] ERROR DROPPED(1) (134) reads 00000000, expected 00000001
    [130531000] ERROR ERROR (008) reads 00000002, expected 00002000
    [130771000] ERROR CHUNKS(1) against the chunks sent (120) reads 00000000, expected 00000001
    BENCH FAIL test=stray errors=10

The fix
-------

``eco/router_rtl.patch`` judges the beat on the port. The port's count is the outstanding count (requests
less the ``chunk_tlast`` beats passed on), less the ``chunk_tlast`` beats of the partition held in the
slice, plus a request that ``request_sent`` reports in that cycle. An unrequested beat is dropped there and
never enters the slice. The head keeps its check of the outstanding count, which always passes, because a
beat's count can only grow between the port and the head (specification, "Chunk decision at the port"). An
assertion checks that in every simulation, and the bench's twelve runs pass with it, in Verilator and in the
four-state simulator.

A first version moved the count itself to the port and dropped the head's check. It was equally right, but
synthesis then changed the enables of the slice, the boundary registers and the credits, and the cone
comparison found 430 changed endpoints and 1,047 gates to copy, most of them the multiplexers of 384 data
flops and their buffer trees. Keeping the head's check left seven registers' next state changed::

    cones: 11072 endpoints, 8 changed, 54 gates copied, 36 old nets reused      (116 MHz, with 1.1's)
    cones: 11753 endpoints, 7 changed, 52 gates copied, 27 old nets reused      (133 MHz)

The eighth endpoint at 116 MHz is 1.1's ``error_hold``, since that top starts from the 1.0 database.

The ECO stage
-------------

The stage of release 1.1 (``flow/ppc_top_eco/patch.tcl``) needed three changes for this cone:

- A net released by two endpoints was destroyed and then read again ("dbNet_getBTerms: the object was
  destroyed"). The sweep now passes over a destroyed net.
- The cones start at ``chunk_tdest`` and ``chunk_tvalid``. Joined to the port nets, they failed the sign-off's
  port buffer check (``port_buffers: 3 ports meet logic with no buffer or pad between``). They now join the
  port buffer's output. At the 133 MHz top hold repair had made two of those buffers ``dlygate4sd3_1``, and
  behind them the new paths missed setup by 0.41 ns (0.78 ns in the delay cell, 3.9 ns of input budget at
  7.5 ns). Those ports now get a ``buf_2`` of their own for the new loads.
- At the 133 MHz top two nets reached 9 loads (``fanout: 2 pins over``). A net whose own loads leave room
  gives the new loads a buffer, and ``_05389_``, with 8 loads of its own, gives them a copy of its driver,
  an inverter.

The 1.1 ECO rebuilt byte for byte after each change (final DEF, netlist and GDS).

::

    eco: cells added 54, removed 11 (116 MHz)          eco: cells added 56, removed 7 (133 MHz)
    eco: nets rewired 90, antenna rounds 0, 4 s         eco: nets rewired 84, antenna rounds 0, 2 s

Frozen figures and goals
------------------------

=============== ========= ========= ========================================================================
figure          116 MHz   133 MHz   goal and derivation
=============== ========= ========= ========================================================================
cells_added     54        56        60 at each: the cone's gates (54, and 52 + 2 port buffers + 2 fan-out
                                    cells) and room for antenna diodes
cells_removed   11        7         11 and 7, the old gates of the changed next states, listed under
                                    ``except``
cells_resized   0         0         0
cells_moved     0         0         0, every start cell is locked
nets_rerouted   113       107       120 and 112, the stage's own nets and a third more for the neighbours
                                    that the router moves
=============== ========= ========= ========================================================================

The bounds were written after the stage had run, and the 133 MHz bounds were raised twice as the stage grew
its port buffers and fan-out cells (58 to 60 cells, 106 to 112 nets), before the whole sign-off runs. They
follow the formulas in the table.

Timing before and after
-----------------------

========================================= ================================ ================================
check                                     released top                     1.5
========================================= ================================ ================================
116 MHz, func setup, slow                 +0.44168 (1.1), ``scan_en`` to   +0.44096, same path
                                          ``u_part2/scan_en``
116 MHz, func hold, fast                  +0.07388 (1.1)                   +0.07388, same path
116 MHz, flat setup and hold              +0.447, +0.032 (1.1)             +0.446, +0.032
133 MHz, func setup, slow                 +0.36095 (1.4), FIFO read into   +0.36095, same path
                                          ``pulse_tdata``
133 MHz, func hold, fast                  +0.068987 (1.4)                  +0.068987, same path
133 MHz, flat setup and hold              +0.262, +0.033 (1.4)             +0.273, +0.032
133 MHz, func setup, fast corner          port paths not the worst         +2.28, ``chunk_tdest[0]`` to
                                                                           ``chunk_tready``
========================================= ================================ ================================

All figures are in ns, from the sign-off runs and ``make check-flat-router``. The new paths start at the
chunk ports and run through up to nine gates into ``chunk_tready``, ``head_valid`` and ``skid_valid``. They
have 3.9 ns of input budget, and at the slow corner none of them is among the 20 worst paths that the
sign-off run lists at either top.

The hand-off constraints
------------------------

At the 133 MHz top the new port paths are the worst setup paths of the fast corner, so the port budgets'
reference register sets their slack. The hand-off writer, which times with the kit's Liberty, took a
register whose clock arrives 10.3 ps later than the one that the check's own session of the committed
constraints takes as nearest the mean arrival, and ``check-handoff-sdc`` failed::

    ppc_top   func   fast             2.2822         2.2719          0.0512        0.0512  -0.0103   0.0000
    FAIL: ppc_top func fast setup: 2.2719 ns written against 2.2822 committed

The 1.5 hand-offs now take each clock's reference register from the effective constraints of the level's
sign-off run. Written and committed constraints then agree within 0.3 ps at that corner and within 7.0 ps
at the typical one, where the check's session and the sign-off took different registers, and within 2.4 ps
at the 116 MHz top. The hand-offs of earlier releases are written as released.

Sign-off and own checks
-----------------------

::

    SIGNOFF FAIL ppc_top_router (not signed off): 31 passed; failed: faults; not applicable: rebuilt, record
    SIGNOFF PASS ppc_top_133_router: 32 passed; not applicable: rebuilt, record

These are the first whole runs, with ``--record`` and the first bench. The 116 MHz top failed only
``faults`` (see below). DRC 0, LVS clean, antennas clean, and ``equiv`` proved each ECO netlist equal to the
patched top's synthesis. The project's own checks passed on both ECO layouts: flat timing, floorplan and
chains, scan shift through the six chains, the four-state reset on the patched RTL and the ECO netlist, skew,
current density, the combined static drop, the views, the clock gates and spares of the 133 MHz top, the
hand-off with its constraint comparison and timing, and the 512x64 check. The release run of 1.5 repeated
all of it with the final bench (``release_1_5.rst``).


What failed on the way
----------------------

- The first RTL change (count moved to the port, head check removed) gave 430 changed endpoints and 1,047
  gates to copy, as above.
- The ECO stage crashed on a net released twice, then failed the sign-off's port buffer check, then missed
  setup by 0.41 ns behind a hold delay cell and the fan-out limit on two nets at the 133 MHz top, as above.
- The bounds on ``nets_rerouted`` were first set at 110 and 100 and failed at 113 and 101 (``--only
  frozen,goals``), and the 133 MHz bounds moved again with the stage, as above.
- The first bench of ``stray`` did not catch the planted fault that leaves the held ``chunk_tlast`` beats
  out of the port's count, so the first whole run of the 116 MHz ECO top failed ``faults``
  (``held_last_ignored: no item of bench went from pass to fail``). The test now ends a request with a
  ``chunk_tlast`` beat held in the slice and fails on that fault with 7 errors.
- ``check-handoff-sdc`` failed by 0.3 ps at the 133 MHz top, as above.

Not checked
-----------

- The head's check that always passes is covered by an RTL assertion in simulation, not by a proof.
- ``cones.py`` finds the changed registers on random values. The sign-off ``equiv`` check of each ECO
  netlist against the patched top's synthesis is the proof.
- The strict antenna deck was not run on the 1.5 layouts. The sign-off ``antenna`` check and the router's
  own check passed, and the stage needed no antenna round.
- The sign-off ``gatesim`` check runs ``framing,stray`` with the other runs on the synthesized and the
  final netlist of each ECO top, from three random start states and all ones. The own four-state reset
  check runs on the ECO netlists too. Neither runs the planted faults on a netlist.

