Queue depth
===========

``QUEUE_DEPTH`` sets the number of jitter buffer slots, and presentation-time queue entries, that each link uses.
The requirements allow 4 to 8 and ask for the depth whose cell count comes nearest the planned 38,000. Both ends
of the range were synthesized from the same RTL (commit e823bac, with only the package changed) with the project's
synthesis script at the slow corner:

============ ========= ========== ======================= ===========================
depth        cells     registers  delay variation held    difference from 38,000
============ ========= ========== ======================= ===========================
8            45,971    15,513     14.6 us                 +7,971 (+21 %)
4            43,051    13,802     6.25 us                 +5,051 (+13 %)
============ ========= ========== ======================= ===========================

Depths 5 to 7 lie between the two and are also excluded by the slot rule, since ``s mod QUEUE_DEPTH`` is not
continuous where the 32-bit sequence number wraps. The depth is therefore 4. The block stays above the estimate at
every depth, so the measured count of about 43,000 cells replaces the planned 38,000. The units over their
estimates are the releases with their DPLLs and the register blocks (see the first placement record).
