Run manifest-1: manifest of release 1.2's base layers
=======================================================

The committed manifest eco/base/fde_base.manifest.gz was written by ``make manifest
MANIFEST_RUN=signoff-17 MANIFEST_COMMIT=198159d`` from release 1.2's own final database, the build folder
of run signoff-17, which survived. Every input hash recorded in that folder's inputs.sha256 files (198
files) matches commit 198159d, and sign-off's report.json of signoff-17 records the same sha256 for
build/final/fde.odb (813f7095...). So the manifest is taken from the released layout itself, not from a
rebuild.

.. code-block:: text

   # fde base manifest generator=flow/eco/manifest.tcl run=signoff-17 commit=198159d
     database_sha256=813f70959d102eb91ac264f65e95037aa5db8fa51b8f7021cb60c70619d742d0 dbu=1000
     columns=name,master,x,y,orient,status instances=238424 BLOCK=9 CORE=92047 CORE_ANTENNACELL=202
     CORE_SPACER=146166

It lists every instance with master, lower-left corner, orientation and placement status: the nine SRAMs,
92,047 standard cells (ties and the 3,350 spare cells among them), 202 antenna diodes and 146,166 fill and
decap cells. The file is 1.7 MB compressed (gzip -n, 13.0 MB plain), and two writes of it were byte for
byte equal.

Checks of the check
-------------------

========================================================  ===========================================
Database                                                  ``make manifest-check``
========================================================  ===========================================
release 1.2's final database (signoff-17)                 MANIFEST PASS, 238,424 instances
the same with filler FILLER_0_1870 moved one site         MANIFEST FAIL, ``moved FILLER_0_1870 (909120
(tests/eco/move_filler.tcl)                               7560) to (909600 7560)``, 1 difference
a rebuild of bcda289 (base inputs equal to 198159d's)     MANIFEST PASS, 0 differences
========================================================  ===========================================

The rebuild of bcda289, made with ``make final`` in a fresh clone with an empty HOME and build/ in 101
minutes, gave a final database byte for byte equal to signoff-17's (same sha256). Every stage database
from synthesis to post-route matched byte for byte too, except the global-route database, which differs by
48 bytes with equal instance lists. The check also failed, as it must, on a missing or truncated manifest,
a manifest line with a bad field, a dropped line, a missing header, a missing database, and a scratch
database with one changed master, orientation and status, one deleted filler and one added instance.
