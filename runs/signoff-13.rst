signoff-13: release 1.1 attempts stopped for post-route changes
================================================================

``make signoff`` from a fresh clone with an empty ``HOME`` and ``build/`` (at the commit named, 8 threads
a stage) was started five times while the post-route stage was
changed (runs postroute-4 to postroute-9). None reached a verdict; each was stopped once a
trial showed that its commit's post-route stage had to change.

=========  =============  ===========================================================================
Commit     Reached        Why it was stopped
=========  =============  ===========================================================================
077b288    place          partial reroute stopped on DRT-1010 (postroute-4)
33691a8    synthesis      port nets stopped the router too (postroute-5)
17b3426    scan           in-session extraction rewrites the wires (postroute-6)
4526863    hold ECO       post-route stage, hold ECO and electrical ECO of this commit insert SRAM
                          buffers ahead of the incremental global route (postroute-8 found 4 nets
                          left unrouted); also see below
2609808    tree stage     post-route setup miss of 4526863's layout, below
=========  =============  ===========================================================================

The run at 4526863 is the one that got furthest, and the stages up to the tree are those of signoff-12
(the same slacks; runs repeat at a fixed thread count):

=========  ==========  =========  =================================================================
Stage      WNS (ns)    Hold (ns)  Note
=========  ==========  =========  =================================================================
place      -0.23       (ideal)
scan       -0.25       (ideal)
cts        +0.06       +0.03      clock slew 0.148 ns at typical (PASS), insertion 1.052 to 2.457 ns
                                  slow (PASS)
groute     -0.21       +0.03      no overflow; 188 SRAM read buffers, 189 SRAM input buffers; one
                                  fanout violator (u_config_sync.holding[41]: 5 loads and 4 antenna
                                  diodes)
droute     ..          ..         0 router violations, 3,552,075 um of wire
routed     -0.025      +0.027     extracted; 1 setup endpoint, 1 electrical violator (the fanout), no
                                  SRAM input over its slew limit
round 1    -0.024      +0.031     4 buffers for the fanout, repair_timing failed to buffer (RSZ-0075)
round 2    +0.036      +0.031     3 pin swaps; post-route ends with 0 misses
=========  ==========  =========  =================================================================

The endpoint that missed after routing, u_fft.g_stage[5].u_stage.out_data[14]/D, sits behind an a22oi_1
that drives 0.099 pF over about 250 um (1.30 ns of slew, 1.05 ns of delay, 0.60 ns of setup time). The
run was stopped in its hold ECO when commit 2c00ac6 made the post-route stage buffer such loads, before
round 2's result had been read. The run at 2609808 was stopped at the tree stage for the same reason.
