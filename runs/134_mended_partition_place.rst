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

The same run then built the clock tree and routed globally. After the tree
the worst setup path ran to ``scan_out[0]`` at -350.6 ps (TNS -40.4 ns),
which the repair after global route removed. Global route finished without
overflow (29.15% of the resources, M2 at 49.4%, 1,015,357 um of wire),
and the repair left -24.2 ps (TNS -807 ps), worst from
``u_tap_gen/valid_pipe[10]`` into a product register of the tap
generator's first MAC unit.

The top was floorplanned on this partition's placement views in a
separate check: its floorplan stage had written an SDC that it could not
read again, because the scan swap rebuilds the flops that the AXI
multicycles name, and no unswapped register on ``axi_clk`` was left in
them (commit ``06bef2a`` reads the SDC again after the swap). Unchecked:
detailed route and everything after it, and the top's layout on the new
outline (die 515.808 x 736.830 um by the top floorplan's rules).
