Partition: second full sign-off run
===================================

With the macro gap at 2.10 um and the port entries carrying their driver and load, the second whole run
passed 26 checks, DRC and sdc among them. Coverage stayed open on the pending list, and gatesim failed in
one test:

::

    PASS  drc          3 of 3 items passed, 1062 s
    PASS  sdc          20 of 20 items passed, 157 s
    FAIL  gatesim      22 of 24 items passed
        fail synth/test=apb: ERROR configuration reset value (040) reads 00000208, expected 00000000
    figures: setup_slack_ns=1.0082 hold_slack_ns=0.074688 power_mw=39.725 ir_drop_pct=0.069
             clock_latency_ns=1.170 clock_skew_ns=0.111 port_skew_ns=0.064 utilisation_pct=66.2

The top's copies of the transition table sit behind a clock gate that opens only on a table write. Their
reset is asynchronous, but a gate-level run that starts with the reset already low sees no reset edge, and
the gated clock never ticks in reset, so the registers kept their random start values. The gates of the
top's table copies and of the partition's configuration registers now also open while their reset is low.
The other 22 gate-level runs passed from three random starts and from all ones.

==============  ==========  ==========
figure          first run   second run
==============  ==========  ==========
setup slack     +0.859 ns   +1.008 ns
hold slack      +0.091 ns   +0.075 ns
NW.b1 markers   260         0
power           37.1 mW     39.7 mW
==============  ==========  ==========

The IR figure is for the partition alone, fed at its 20 TopMetal1 pin shapes with ideal supplies, so the top's
share of the drop comes on top of it.
