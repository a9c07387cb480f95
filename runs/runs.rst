Runs
====

One row for each run of the flow that decided something. Timing is at the slow corner (ss, 1.60 V, 100 C) with
5 % OCV, 10 % on the SRAMs and the specified uncertainty, in functional mode, with ideal clocks and wires estimated
from placement. The SRAM figures rest on typical-only models and are estimates.

=================== ========== ================ ================ ========== ============= ===== ================
run                 stage      WNS core / eth   TNS core / eth   hold WNS   routing est.  DRC   cell area
=================== ========== ================ ================ ========== ============= ===== ================
first_placement     placement  -0.420 / +2.416  -0.842 / 0.000   +0.291     1.128 top 1 % n/a   0.764 mm2
=================== ========== ================ ================ ========== ============= ===== ================

The routing estimate is the placer's ratio of routing demand to capacity in the most crowded 1 % of the die. No run
has been routed yet, so there is no overflow or DRC count.
