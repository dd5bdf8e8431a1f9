Partition: first synthesis and placement
=========================================

The first synthesis of the full partition gave 34,732 cells (33,000 without buffers and ties) and 5,081
registers, about twice the 17,000 cells of the first estimate. The front alone (chunk input and emission
unit) is about 12,700 cells at two lanes, because each lane's squarers and weight multipliers are about 60%
of it, and the parameter banks and the 8-beat FIFO hold another 1,100 flops. The core is about 17,500 cells.
We kept ``EMIT_LANES`` at 2, the smaller choice (three lanes gave 13,757 cells for the emission unit alone
against 10,927).

The floorplan script derives the outline from the synthesized cell area at 56% utilization, so the
partition came out at 1,537 x 881 um rather than the planned 1,285 x 730 um. The three SRAMs stack at the
south-east corner as planned: bank 0 (MX) at the bottom, the 60 um bank channel, bank 1 (R0) and the
checkpoint store (MX) back to back.

::

    synthesis   total 34732  buffers 1732  registers 5081  logic 32998
    placement   worst slack max 0.46   tns max 0.00   worst slack min -0.65

Setup met at placement with ideal clocks, scan flops, 5% derates and 0.26 ns uncertainty. Hold was not
repaired yet. The later clock-gate change brought synthesis to 33,620 cells and the outline to
1,511.52 x 865.62 um.

.. image:: ppc_part_placed.png
