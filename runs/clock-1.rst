clock-1: clock wire RC at the tree stage, and clock skew
========================================================

The tree stage estimated up to 2.90 ns of clk insertion delay on cts-6 for 2.18 ns extracted on
final-3, so its insertion check could not stop the flow. The clock wire value in
flow/rc/layer_rc_fitted.tcl is the extracted resistance of every clock net over its Steiner length,
3.15 ohm/um, which counts every via stack under the whole net. The layers alone are 0.43 to 0.46
ohm/um.

flow/rc/fit_clock_rc.tcl measured the routed wire of the 1,243 nets of clk on final-3: 171.2 mm, all
at the default width, no non-default rule, 1.010 times the Steiner length. It weights the routed layer
fit of signoff-4 by that mix (Metal2 29.6%, Metal3 47.9%, Metal4 13.1%, Metal5 9.3%) into
flow/rc/clock_rc.tcl:

.. code-block:: text

   set_wire_rc -corner slow -clock -resistance 4.52587E-04 -capacitance 1.73093E-04
   set_wire_rc -corner fast -clock -resistance 4.52587E-04 -capacitance 1.36002E-04

A first version weighted the values of layer_rc_fitted.tcl (0.542 ohm/um, 0.153 fF/um). Those are
fitted to global-route lengths, which put twice the routed length on Metal2, and it left the fast
corner 4.8% low at the median.

Estimate against extraction
---------------------------

flow/checks/clock_rc.tcl timed the 7,224 sinks of clk on the tree database and on final-3 with its
sign-off SPEFs, one corner a session. Every sink matched by pin name. The tree database is cts-7
(below), whose tree is the one of cts-6 that final-3 was routed from.

==========================  =================  =================  ==================
Figure                      Old clock RC       Layer mix, first   Layer mix, routed
                                                                  fit (committed)
==========================  =================  =================  ==================
Slow, median sink error     18.4% (+18.4%)     1.6% (-1.6%)       1.4% (+0.5%)
Slow, worst sink            +55.0%             -7.8%              +5.7%
Slow, latest sink           +33.2%             -4.5%              -2.0%
Fast, median sink error     37.5% (+37.5%)     4.8% (-4.8%)       3.9% (-3.9%)
Fast, worst sink            +93.0%             -15.8%             -14.7%
Fast, latest sink           +64.1%             -10.1%             -9.9%
Check                       FAIL               FAIL               FAIL (fast)
==========================  =================  =================  ==================

The old clock RC column ran on cts-6 and is the failing input that the check must catch. Insertion
delay of clk over all sinks, macros included:

===========================  ==========================  ==========================
Corner                       Estimate, cts-7 (ns)        Extracted, final-3 (ns)
===========================  ==========================  ==========================
Slow, min / mean / max       1.016 / 2.007 / 2.131       0.987 / 2.000 / 2.175
Fast, min / mean / max       0.430 / 0.852 / 0.915       0.436 / 0.893 / 1.015
===========================  ==========================  ==========================

The fast corner still misses at the latest sinks. They are the registers of u_fft stages 5 and 6,
behind the transform's clock gate, ten buffers and the gate deep with nets of up to 740 um. There
the estimate is 0.11 ns early at the slow corner and 0.15 ns early at the fast one, against a median
of 0.01 ns late (slow) and 0.03 ns early (fast). The cause was not found in this run. The cap of 2.7 ns is
judged at the slow corner in practice, where the estimate of the latest sink is 2.0% early.

estimate_parasitics gave part of the tree the signal value. With both corners loaded, the tree-stage
insertion check read a register mean of 2.164 ns on cts-7 with the first clock values, and 1.963 ns
once every net had the clock value. The checks now give every net the clock value. The timing inside
flow/cts.tcl does not, and was not measured.

The tree-stage insertion check (flow/checks/insertion_delay.tcl, both corners in one session) now
reads the same figures on cts-7 as clock_rc.tcl:

.. code-block:: text

   slow: insertion delay 1.016 to 2.131 ns over 7224 sinks, latest at u_output.entries[4][18]/CLK, 0 over 2.7 ns
   fast: insertion delay 0.430 to 0.915 ns over 7224 sinks, latest at u_status_sync.holding[9]/CLK, 0 over 2.7 ns
   PASS: insertion delay of clk at most 2.7 ns at every corner

Tree stage
----------

cts-7 is flow/cts.tcl rerun on the scan database of the clean build with the first clock values
loaded after the tree. The tree builder's log is the same as cts-6 up to the repair. Repair then
inserted 512 and 136 setup buffers (cts-6: 447 and 211) and 69 hold buffers (cts-6: 502), for 0.21 ns
of setup slack and 0.03 ns of hold slack on estimates. cts-7 was not run again with the committed
values and was not routed.

Skew on final-3
---------------

flow/checks/clock_skew.tcl timed final-3 with the sign-off SPEFs, one corner a session. Spread is
the range of late arrival over register clock pins. The report_clock_skew figures include the clock
uncertainty and CRPR, and their worst pairs run to clock gates and macros.

======  =====  =====  =========  =========  =========  ========  ===========  ==========
Corner  Clock  Sinks  Min (ns)   Mean (ns)  Max (ns)   Spread    Setup skew   Hold skew
======  =====  =====  =========  =========  =========  ========  ===========  ==========
slow    clk    7224   0.987      2.000      2.175      0.387     1.540        -1.328
slow    hclk   171    0.601      0.606      0.611      0.010     0.327        -0.217
fast    clk    7224   0.436      0.893      1.015      0.225     0.877        -0.646
fast    hclk   171    0.253      0.257      0.260      0.007     0.294        -0.128
======  =====  =====  =========  =========  =========  ========  ===========  ==========
