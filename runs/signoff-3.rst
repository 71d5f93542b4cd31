signoff-3: make signoff from a clean checkout
=============================================

The first ``make signoff`` that rebuilt everything itself ran in a fresh clone of the repository with
an empty ``HOME`` and an empty ``build/``. It started at commit c6b4a99, the first with the fitted
layer RC (``flow/rc/layer_rc_fitted.tcl``), the stage margins (``flow/rc/stage_margins.tcl``) and the
extraction of ``flow/extract.tcl``. Three faults stopped it on the way, and each time the clone was
brought to the commit with the fix and ``make signoff`` started again:

========  ==========================================================  =========================
Commit    Stopped in                                                  Fix
========  ==========================================================  =========================
c6b4a99   clock tree: the insertion-delay estimate read 2.90 ns       719018b: the tree stage
          (166 sinks over 2.7 ns) with the fitted clock wire RC       reports, the routed
                                                                      layout is judged
719018b   global route started; read-data buffers were added          e42e6e8
e42e6e8   global route: insert_buffer stopped with SIGFPE once the    3080762: buffers go in
          global route was loaded                                     ahead of routing
========  ==========================================================  =========================

Commit bf3cc0e (the post-route ECO's lookup of violating SRAM pins) was pulled while the run stood in
global routing, before the post-route stage read its script. Each restart rebuilt only the stages
whose input hashes had changed, so every database of the run comes from bf3cc0e's files, and the
flow's own figures and the whole ``signoff run --record`` below are of that commit.

Flow
----

========  ==========  =========  ============  =================================================
Stage     WNS (ns)    Hold (ns)  Area (um²)    Note
========  ==========  =========  ============  =================================================
place     -0.03       (ideal)    1,969,405     fitted RC, margin 0.60 ns not reached
scan      0.24        (ideal)    not kept
cts       0.20        0.02       2,046,205     502 hold buffers
groute    -0.02       0.03       2,068,605     172 read-data buffers, no overflow
droute    0.087       0.019      ..            sign-off extraction, 0 DRC, one antenna round (7 nets)
postroute 0.184       0.034      ..            one ECO round (1 electrical violator), 0 misses left
final     0.18        0.03       2,068,725     89,394 cells, 58.8% utilization
========  ==========  =========  ============  =================================================

The global-route congestion map is ``runs/groute-3-congestion.png`` and the placement
``runs/groute-3.png``. Global route left no overflow, with every layer under 50% of its tracks; the busiest
edges (Metal3 at 128% of its adjusted capacity) lie beside the right-hand SRAMs. The picture of the filled layout is
``runs/final-2.png``.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 264 s
           fail pending/capacitance/*: nothing fails under the pending row fde:electrical:capacitance/*: remove the row
   FAIL  slack        37 of 40 items passed, 266 s
           fail hold/shift/typ_1p20V_25C: -0.027814 ns (at least 0), scan_in[0] to u_core_reset.u_sync.stage1/SCD; 1 of 22747 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.071389 ns (at least 0), scan_in[0] to u_core_reset.u_sync.stage1/SCD; 1 of 22747 endpoints miss
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row fde:slack:setup/func/slow_1p08V_125C: remove the row
   PASS  lvs          12 of 12 items passed, 835 s
   PASS  rtl          7 of 7 items passed, 961 s
   PASS  drc          3 of 3 items passed, 2758 s
   SIGNOFF FAIL fde (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Both misses of signoff-2 are gone. Setup at the slow corner is +0.437 ns (-0.147 ns before) and the
worst SRAM read-data pin carries 29.8 fF (91.4 fF before, limit 64 fF). Two of the four failing items
only say that pending rows of signoff-2 no longer fail. The one real miss is shift-mode hold at one
endpoint: the tester's scan_in[0] edge is placed at the mean clock arrival (0.79 ns at the fast
corner), while the reset synchronizer's first register, the first on chain 0, is clocked at 0.96 ns.
No flow stage saw it, because every stage times the functional SDC, where scan_in has no hold check.

======================================  ==============  ==============
Figure                                  signoff-2       signoff-3
======================================  ==============  ==============
setup, func, slow (ns)                  -0.147          +0.437
hold, func, fast (ns)                   met             +0.056
hold, shift, fast (ns)                  met             -0.071
worst read-data pin load (fF)           91.4            29.8
placed cells                            88,316          89,394
cell area (um²)                         1,264,350       1,281,767
power (mW)                              89.9            90.3
IR drop                                 0.12%           0.16%
DRC, LVS, antenna, router               clean           clean
======================================  ==============  ==============

Project checks
--------------

The checks that ``make signoff`` runs after ``signoff`` (``build/signoff/scripts.log``):

- Floorplan and scan check: passed on the floorplan and scan databases. On the final database the
  script stopped (``dbWire`` has no ``getShapes``), so it did not judge that layout; it was fixed in
  5aaf3d3, and the fixed script then passed on this final database with all 7,383 registers on
  eight chains.
- Scan shift simulation: every chain shifts (``SCAN PASS``), and both planted faults are caught.
- Four-state check: ``FOURSTATE PASS``, with the planted X caught.
- Unit benches: all five pass, including the planted block-count fault.
- Insertion delay, routed and extracted: 0.990 to 2.181 ns slow, 0.439 to 1.016 ns fast, PASS.
- Layer RC correlation (flow/rc/layer_rc_fitted.tcl against this layout's extraction): median path
  error 2.45%, 997 of 1,000 paths within 8%, PASS.
- Stage margins: the loss from each stage to sign-off is 0.25 ns (place), 0.31 (scan), 0.24 (cts)
  and 0.12 (groute), all under 0.868 ns, PASS. The flow's own final extraction reads 0.25 ns below
  sign-off (0.184 against 0.437 ns), so its figures are now on the safe side.

The re-measured margins were written to ``build/rc/stage_margins.tcl``; the committed margins (0.60,
0.65, 0.68 and 0.57 ns) are kept, since they closed setup with 0.44 ns to spare and the smaller values
have not been tried.

The make target itself failed at its first verdict line (no ``SIGNOFF PASS``). Its last line would
also have failed, because it searched the project checks' log for any ``FAIL``, which the planted-fault
runs print on purpose; 5aaf3d3 reads only the checks' own verdict lines.
