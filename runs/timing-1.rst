timing-1: the flow's final timing against sign-off
==================================================

The flow's own timing of the final layout read about 0.28 ns of setup below sign-off. On the layout of
signoff-4 the final stage reported +0.164 ns at the slow corner, while sign-off reported +0.448 ns. The
cause is the standard-cell Liberty. The flow read the kit's ``sg13g2_stdcell`` view (revision 0.1.4), while
sign-off reads the ORFS platform's copy (revision 0.1.3). On the worst path the cells of the kit's view are
about 3.5% slower. The SPEF files of the two (``build/final/fde.final.slow.spef`` and sign-off's
``parasitics/slow_1p08V_125C.spef``) are equal apart from their date lines, the SDC is the same file, and
both apply the derates, propagated clocks, uncertainty and CRPR. The SRAM views are the kit's in both.

The worst endpoint is the same in both reports, and every cell on its path is slower in the flow:

.. code-block:: text

   flow (kit Liberty)                         sign-off (platform Liberty)
   0.467  2.518 v u_weight.post_word[3]/Q     0.4560  2.4769 v u_weight.post_word[3]/Q
   0.327  5.844 ^ _231112_/X (xor2_1)         0.3107  5.6971 ^ _231112_/X (xor2_1)
          9.894   data arrival time                   9.5992   data arrival time
          0.164   slack (MET)                         0.4483   slack (MET)

Of the 0.284 ns, the data path from the launch register takes 0.266 ns (7.844 against 7.578 ns), the
launch clock 0.029 ns, and the required time gives back 0.012 ns. The same session with only the cell
Liberty swapped for the platform's read +0.4483 ns and hold +0.0801 ns, as sign-off does.

The flow keeps the kit's view in $PDK_ROOT, and signoff/fde.toml now names the same three Liberty files
under [[corner]], so that sign-off times the cells as every stage, the post-route repair and the
shift-mode hold ECO do. The comparison below was made by swapping the view in the flow's own timing
(``flow/finish.tcl`` with the functional SDC, ``flow/eco.tcl`` with the shift SDC) on the signoff-4
layout, with ``extract_for_signoff`` extracting it afresh. "After" is the flow with the platform's view,
which is what sign-off read in signoff-4, so the two views agree to 0.016 ns wherever the Liberty is the
same:

=============================  ==========  ==========  ==========
Figure (ns)                    Before      After       Sign-off
=============================  ==========  ==========  ==========
setup, func, slow              +0.1638     +0.4483     +0.4483
hold, func, slow               +0.2398     +0.2927     +0.2927
setup, func, fast              +2.7175     +2.8369     +2.8530
hold, func, fast               +0.0482     +0.0801     +0.0801
setup, shift, slow             +33.330     +33.471     +33.485
hold, shift, fast              +0.0482     +0.0801     +0.0801
=============================  ==========  ==========  ==========

The post-route stage times with scan_en free of its case analysis, and the same session with it free read
the same worst setup and hold. The flow times both corners in one session and sign-off one corner in each,
which makes no difference here. Setup at the fast corner and in shift mode differs by up to 0.016 ns, on
paths far from any limit.

Not checked
-----------

No stage was run again, and sign-off has not yet been run with the kit's view named under [[corner]]. On
the signoff-4 layout the flow reads +0.164 ns of setup and +0.048 ns of hold with it, which is what
sign-off is expected to read there. The typical corner, which only sign-off times, was not compared.
