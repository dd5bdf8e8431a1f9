ECO stage on the routed databases
=================================

Neither level needs an ECO at sign-off, but the flow has one, scripted on the routed database
(``make eco-part``, ``make eco-top``). It was tried on copies of the routed databases with the sign-off
parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - WNS before, after (ns)
     - hold before, after (ns)
     - cells added, resized, moved
     - router violations
   * - partition, clock cut to 8.1 ns, hold margin 0.10 ns
     - -0.08, +0.08
     - 0.06, 0.14
     - 695, 35, 1
     - 0
   * - partition, clock cut to 8.1 ns, hold margin -0.001 ns
     - -0.08, +0.08
     - 0.06, 0.09
     - 0, 4, 0
     - 0
   * - partition, 8.62 ns, hold margin -0.001 ns
     - 0.44, 0.54
     - 0.06, 0.09
     - 0, 0, 0
     - 0
   * - top, clock cut to 8.1 ns, hold margin -0.001 ns
     - -0.09, +0.21
     - 0.09, 0.10
     - 0, 4, 0
     - 0
   * - top, 8.62 ns, hold margin -0.001 ns
     - 0.43, 0.57
     - 0.09, 0.10
     - 0, 0, 0
     - 0

With the flow's own hold margin of 0.10 ns the repair pads every endpoint under the margin, although sign-off
already passes them, so an ECO for setup or slew is best run with ``ECO_HOLD_MARGIN`` just under zero. A
Metal2 blockage planted over one cell made the stage stop with "the router's checker left markers" (19
violations), as it should. No sign-off run has been made on an ECO result yet, so the [frozen] check of an
ECO configuration is untried.
