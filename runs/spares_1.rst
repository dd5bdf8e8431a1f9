Spare cells in the 133 MHz grade, release 1.4
=============================================

Release 1.4 adds spare cells to both levels of the 133 MHz grade (specification, "Spare cells"). The spare
stage runs after global placement, finds the group places on a grid of the rows with distances measured
round the macros, creates the groups and legalizes them. The spare gates and ties are fixed and
``dont_touch`` from there, the spare flops and their clock gates from the clock stage once the tree is built.
This record covers the development runs on this machine, in the order they decided something. The figures
of the layouts as released come from the sign-off runs named in the release record.

Inventory
---------

``make GRADE=133 check-spares`` on the routed DEFs of the last development build, which the run of ``make
signoff-133`` on a fresh clone rebuilt byte for byte:

==================== ============ ============ =================================================
cell                 partition    top          use
==================== ============ ============ =================================================
``sg13g2_inv_1``     122          90           two in each gate group
``sg13g2_nand2_1``   122          90           two in each gate group
``sg13g2_nor2_1``    122          90           two in each gate group
``sg13g2_a21oi_1``   61           45           one in each gate group
``sg13g2_xor2_1``    61           45           one in each gate group
``sg13g2_mux2_1``    61           45           one in each gate group
``sg13g2_buf_8``     61           45           one in each gate group
``sg13g2_sdfrbpq_1`` 52           48           four in each flop group
``sg13g2_slgcp_1``   13           12           one in each flop group (11 on ``clk`` and one on
                                               ``pclk`` at the top)
``sg13g2_tielo``     196          147          three in each gate group, one in each flop group
all                  871          657
==================== ============ ============ =================================================

The worst distance of a row point to each gate type was 126 to 128 um in the partition and 122 to 126 um at
the top (limit 150 um), and to the spare flops and clock gates 346 and 372 um in the partition and 318 and
336 um at the top (limit 400 um), on an earlier build of the same settings. ``make check-spares-cases``
fails each of seven planted faults with its own message (a gate group removed, a gate input on a functional
net, a flop left unfixed, an output given a load, a spare in an SRAM pin strip, a flop reset on a tie, a
clock gate's enable on a tie).

What failed on the way
----------------------

**Net and cell of one name.** The first layouts named each tie net after its tie cell. The netlist the
sign-off command writes then declares a wire and a cell of the same name, and its reader stopped
(``Cannot add cell `\spare_f00_tie_0' because a signal with the same name was already created``). The tie
nets are now ``spare_<group>_low_<k>``, and the FIFO clock buffers and their nets have different names too.

**Spares on the pin strips.** The first spare check found 8 spares of the partition and 19 of the top inside
a pin strip, by up to 3.7 um. The spare stage had checked the group's footprint against the strips, and
legalization then moved cells by a row. Groups now keep 8 um clear of the strips, and the check passes.

**Spare flops left unclocked by the timer.** The first whole sign-off run of the partition failed
``constrained``: 24 scan inputs behind spare flops were unconstrained, in both modes
(``chk_data_q[0]$_DFF_P_/SCD``, ``scan_out[1]`` and 22 more). The spare clock gates then had their enable
tied low. The sign-off command's timer takes the gate's output as a constant 0 with the enable low even with
``scan_en`` held at 1 by case analysis, although the cell's state table opens the gate with its test enable.
A session of the layout tool's timer on the same database, shift constraints, clocked the flops and timed
the path (``spare_f09_flop_3`` to ``chk_data_q[0]``, +39.05 ns). The gate's enable now comes from the
group's first flop, whose D input is tied low and which reset clears. The gate stays shut from reset on,
and the timer sees an enable it cannot take as constant. A tied enable in the plan's first draft would have
left the spare flops untimed and the 24 inputs unconstrained in every run, so this is a change of the scheme,
not a waiver.

The same run gave the partition's power as 35.852 mW against 35.425 mW in release 1.3. By instance, the
clock tree's buffers drew 0.43 mW more and the spares 29 uW, against the estimate of 3.3 uW a flop group
(40 uW). The tree must reach a dozen more sinks spread over the partition, and the estimate left that out.
In the final layout the tree draws 0.10 mW more than in 1.3 (see the release record), so most of that
0.43 mW was the spread of one tree build. Setup
at the slow corner fell from +0.732 to +0.428 ns, on a path of the log-sum-exp array (``vector_q[3]`` to
``n_1[2]``) with an ``inv_1`` driving 80 fF and 0.13 ns of clock skew against it, which is no path of the
spares.

**A port without its buffer.** The second whole run of the partition failed ``electrical``: ``scan_en``
drove the reset synchronizer's ``or2`` and four repair buffers directly. The clock stage had given the port
a buffer, and its setup repair took it out to speed up the path from ``scan_en`` through the reset tree.
The clock and route stages of the spare levels now give such an input a buffer back after their repairs. The
first version took the hold delay cells on the partition's and the top's inputs for logic and added 150
buffers, and the top's layout missed setup by 0.07 ns at the flow's estimate; the delay cells count as
buffers now, and only ``scan_en`` gets one.

**The FIFO read at the top.** The clock stage moves each FIFO macro's clock pin to a buffer of its own on an
earlier tree net. With 0.15 ns allowed for the buffer, bank 0 gained only 0.23 ns in one build (2.145 to
1.918 ns), and 0.25 ns is allowed now. The read path is also longer in the 1.4 layouts: in one build its
data went through a ``buf_2`` with 125 fF of wire and an ``a22oi_1`` driving 67 fF (1.50 ns from the
macro's output, against 1.27 ns in 1.3), so the gain at the clock pin did not all reach the slack.

Not run
-------

The plan's group count was set by the stage's own search and not minimized. The distances were checked by
the project's check on a 2 um grid, not by routing a fix to each point. The spares were not used in any fix
other than the trial of ``runs/spare_trial_1.rst``.
