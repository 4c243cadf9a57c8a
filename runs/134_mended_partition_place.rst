..
   ===========================================================================
   134_mended_partition_place.rst : mended partition placed in its outline
   ===========================================================================

==========================================================
Run 134: mended partition placed in its own outline
==========================================================

The partition RTL of commit ``0b06cd8`` adds, to run 133's, carry-save
rows and one prefix adder in the tap generator's half-turn series and turn
unit and in the engine's sums for S, the innovation, U and E15, and moves
the innovation sum and the E14 off-diagonal terms one register earlier. No
result and no stated cycle changed: the unit testbenches, the partition
replays of every case and the whole bench match bit for bit, and the tap
latency stays 43 cycles at one engine. It was synthesized, given its
outline (``make carrier-outline``, now committed in
``flow/srt_carrier/outline.mk``) and placed with the committed flow on 4
threads (``make carrier-place``).

=============================== ==================== ====================
Figure                          Run 133              Run 134
=============================== ==================== ====================
Cells, synthesis                140,292              160,634
Cell area, synthesis            18,515 um2           20,867 um2
Cell area with scan flops       17,588.5 um2         20,013.2 um2
Outline at 53%, 1.3:1           216.864 x 168.750 um 231.984 x 177.390 um
Setup WNS after placement, SS   -328.2 ps            +15.6 ps
Failing endpoints               102                  0
=============================== ==================== ====================

The worst path after placement runs from ``meas_data[74]`` into the input
register ``u_meas_in/bin_data[74]``; inside the partition the engine's
E14 off-diagonal registers are the closest, at about +17 ps in the same
RTL's trial placement. The carry-save rows cost area: the engine grew
from 4,858 to 6,260 um2, and the partition by about 13% over run 133.

Unchecked: the clock tree, global route and everything after them for
this RTL, and the top, which has to be floorplanned and laid out again on
the new outline (die 515.808 x 736.830 um by the top floorplan's rules).
