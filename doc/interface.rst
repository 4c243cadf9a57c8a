..
   ===========================================================================
   interface.rst : Kangri-SRT ports and registers
   ===========================================================================

======================================
Kangri-SRT ports and registers
======================================

.. sectnum::

Top-level ports
===============

Buses of the eight carriers are packed, carrier c on bits ``[c*W +: W]``.
All carrier ports are timed on ``core_clk``, and the AXI4-Lite ports on
``axi_clk``. The table below lists the ports of ``kangri_srt``.

======================= ===== ===== ============ ===========================================
Port                    Dir   Width Clock        Description
======================= ===== ===== ============ ===========================================
``clk``                 in    1                  Core clock, 800 MHz; scan clock in shift mode
``rst_n``               in    1     async        Core reset, active low
``axi_rst_n``           in    1     async        AXI reset, active low
``test_mode``           in    1     static       1 in shift mode
``scan_en``             in    1     scan_clk     Scan shift enable
``scan_in``             in    18    scan_clk     Scan chain inputs
``scan_out``            out   18    scan_clk     Scan chain outputs
``meas_valid``          in    8     core_clk     Bin valid, one bit per carrier
``meas_bin``            in    64    core_clk     Bin index, 8 bits per carrier
``meas_data``           in    640   core_clk     Jones vectors, 80 bits per carrier
``tap_valid``           out   8     core_clk     Tap valid
``tap_bin``             out   64    core_clk     Bin index of the taps
``tap_data``            out   384   core_clk     Taps, 48 bits per carrier
``axi_phase``           out   1     core_clk     High in the core cycle before each axi_clk edge
``s_axi_awvalid``       in    1     axi_clk      AXI4-Lite write address channel
``s_axi_awready``       out   1     axi_clk
``s_axi_awaddr``        in    12    axi_clk
``s_axi_awprot``        in    3     axi_clk      Ignored
``s_axi_wvalid``        in    1     axi_clk      Write data channel
``s_axi_wready``        out   1     axi_clk
``s_axi_wdata``         in    32    axi_clk
``s_axi_wstrb``         in    4     axi_clk      Byte strobes
``s_axi_bvalid``        out   1     axi_clk      Write response channel
``s_axi_bready``        in    1     axi_clk
``s_axi_bresp``         out   2     axi_clk      Always OKAY
``s_axi_arvalid``       in    1     axi_clk      Read address channel
``s_axi_arready``       out   1     axi_clk
``s_axi_araddr``        in    12    axi_clk
``s_axi_arprot``        in    3     axi_clk      Ignored
``s_axi_rvalid``        out   1     axi_clk      Read data channel
``s_axi_rready``        in    1     axi_clk
``s_axi_rdata``         out   32    axi_clk
``s_axi_rresp``         out   2     axi_clk      Always OKAY
======================= ===== ===== ============ ===========================================

Measurement word
----------------

The table below gives the fields of one carrier's ``meas_data`` (Q9 each).

========= ======================
Bits      Field
========= ======================
[9:0]     yx real
[19:10]   yx imaginary
[29:20]   yy real
[39:30]   yy imaginary
[49:40]   ex real
[59:50]   ex imaginary
[69:60]   ey real
[79:70]   ey imaginary
========= ======================

Tap word
--------

The table below gives the fields of one carrier's ``tap_data`` (Q10 each).

========= ======================
Bits      Field
========= ======================
[11:0]    a real
[23:12]   a imaginary
[35:24]   b real
[47:36]   b imaginary
========= ======================

The tap word of a bin leaves with ``tap_valid`` a fixed number of cycles
after the bin's ``meas_valid``, as the table below gives. The latency is the
same at the top and at the partition ports, and for the bins of a settling
block, which return the taps of the reference.

=========== ==============
``ENGINES`` Tap latency
=========== ==============
1           48 cycles
2           44 cycles
3, 4        42 cycles
=========== ==============

Partition ports
===============

The table below lists the ports of ``srt_carrier``. Carrier ports are on the
outer edge, all others on the inner edge.

======================= ===== ===== ============================================
Port                    Dir   Width Description
======================= ===== ===== ============================================
``clk``                 in    1     Core clock
``rst_n``               in    1     Synchronous core reset from the spine, registered at the port
``test_mode``           in    1     1 in shift mode
``scan_en``             in    1     Scan shift enable
``scan_in``             in    2     Scan chain inputs
``scan_out``            out   2     Scan chain outputs
``carrier_id``          in    3     Carrier index, tied at the top
``meas_valid``          in    1     Bin valid
``meas_bin``            in    8     Bin index
``meas_data``           in    80    Jones vectors
``tap_valid``           out   1     Tap valid
``tap_bin``             out   8     Bin index of the taps
``tap_data``            out   48    Taps
``mom_valid``           out   1     Moment report, one cycle per block
``mom_complete``        out   1     1 if the block was complete
``mom_data``            out   216   Moments, M_jk on bits ``[24*(3j+k) +: 24]``
``model_valid``         in    1     New model
``model_data``          in    162   Model, r_jk on bits ``[18*(3j+k) +: 18]``;
                                    r0 is the reference step
``cfg_q``               in    20    Committed process noise q
``cfg_r``               in    20    Committed measurement noise r
``cfg_rs``              in    20    Committed noise along the Stokes vector
``cfg_p0``              in    20    Committed initial variance
``cfg_kf_ctrl``         in    16    Committed ``KF_CTRL`` field, not read yet
``sts_event``           out   6     One-cycle event pulses, see below
``sts_init_busy``       out   1     Core reset or state initialization running
======================= ===== ===== ============================================

The table below gives the event bits of ``sts_event``.

===== =============== ======================================================
Bit   Name            Pulses when
===== =============== ======================================================
0     ``ORDER``       A bin broke the bin order
1     ``SPACING``     A bin came too soon, including a bin 0 less than
                      ``117 - floor(8/ENGINES) j`` cycles after the last
                      accepted bin j
2     ``DROP``        An open block was dropped
3     ``LATE_MODEL``  A model arrived while a block was open
4     ``INCOMPLETE``  An incomplete report was sent
5     ``COMPLETE``    A complete report was sent
===== =============== ======================================================

Registers
=========

The AXI4-Lite slave decodes a 12-bit byte address; registers are 32 bits
wide and word aligned, and address bits [1:0] are not decoded. Reserved bits read 0 and ignore writes. Unmapped
addresses read 0, and writes to them or to read-only registers are ignored;
every response is OKAY. Byte strobes apply to writable fields. The table
below is the register map.

=========== ================ ====== ======================================================
Address     Name             Access Fields
=========== ================ ====== ======================================================
0x000       ``ID``           RO     [31:0] 0x5352_5401
0x004       ``CAPS``         RO     [3:0] ENGINES, [7:4] carriers (8)
0x008       ``CTRL``         RW     [7:0] CARRIER_MASK, 1 = carrier joins the fit (reset 0xFF);
                                    [8] COMMIT, write 1 to commit the staged settings, reads 0
0x00C       ``STATUS``       RO     [0] INIT_BUSY, any partition initializing its state;
                                    reads 0, since no access is taken while it is set
0x010       ``KF_Q``         RW     [19:0] staged q (reset 0x00069, 1e-4)
0x014       ``KF_R``         RW     [19:0] staged r (reset 0x028F6, 0.01)
0x018       ``KF_RS``        RW     [19:0] staged rs, standard deviation (reset 0x393E5, 0.2236)
0x01C       ``KF_P0``        RW     [19:0] staged p0 (reset 0x40000, 0.25)
0x020       ``KF_CTRL``      RW     [15:0] staged reserved field (reset 0)
0x030       ``ACT_Q``        RO     [19:0] committed q
0x034       ``ACT_R``        RO     [19:0] committed r
0x038       ``ACT_RS``       RO     [19:0] committed rs
0x03C       ``ACT_P0``       RO     [19:0] committed p0
0x040       ``ACT_CTRL``     RO     [15:0] committed reserved field
0x050       ``FIT_COUNT``    RO     [15:0] models broadcast since core reset, wraps
0x054       ``FIT_LAST``     RO     [7:0] carriers whose report joined the last round;
                                    [15:8] carriers filled in
0x060       ``MODEL0``       RO     Current model r_jk at 0x060 + 4 (3j + k), j = 0..2,
to 0x080    to ``MODEL8``           k = 0..2, 18 bits sign-extended to 32
0x100 +     ``CSTS[c]``      W1C    Carrier c sticky events: [0] ORDER, [1] SPACING, [2] DROP,
0x10 c                              [3] LATE_MODEL, [4] INCOMPLETE, [5] LATE_REPORT
0x104 +     ``CBLOCKS[c]``   RO     [15:0] complete reports of carrier c, saturating
0x10 c
0x108 +     ``CDROPS[c]``    RO     [15:0] dropped blocks of carrier c, saturating
0x10 c
0x10C +     ``CLATE[c]``     RO     [15:0] late reports of carrier c, saturating
0x10 c
=========== ================ ====== ======================================================

Sticky events, counters, ``FIT_COUNT``, ``FIT_LAST`` and the model are core
registers, cleared by a core reset and kept by an AXI reset. Staged and
committed settings and ``CTRL`` are AXI registers, reset by an AXI reset and
kept by a core reset.

Every AXI ready comes from an ``axi_clk`` register. The slave is open while
neither reset is active and no partition initializes its state. While
``BVALID`` or ``RVALID`` is high every ready is low, so no address or data
is taken until the response has been taken. Otherwise, while the slave is
open, ``ARREADY`` is high unless a write is owed. A read taken while both
write valids are high makes that write owed until it is taken. ``AWREADY``
and ``WREADY`` rise together one ``axi_clk`` cycle after both write valids
are seen with the slave open, no response waiting and either a write owed or
no read address valid, and fall at the edge that takes the write. The slave
thus waits for both write valids and takes at most one read ahead of a
waiting write.

Requests that meet
==================

The table below gives the outcome wherever two requests meet on one address
or resource.

=========================================== ================================================
Case                                        Outcome
=========================================== ================================================
``ARVALID`` and both ``AWVALID`` and        The read is taken first and returns the value
``WVALID`` in the same cycle                before the write. The write is then owed and is
                                            taken before any further read
Read address valid while ``AWREADY`` and    With no write owed, both are taken at one edge,
``WREADY`` are high                         and the read returns the value before the write.
                                            With a write owed, the read waits until the
                                            write's response is taken and returns the
                                            written value
W1C of ``CSTS`` and a new event of that bit The bit stays set
in the same cycle
``COMMIT`` and bin 0 at a partition in the  A block uses the settings on its ``cfg_*`` port in
same cycle                                  the cycle of its bin 0 (``meas_valid`` high for
                                            bin 0 at the partition port), so it gets the old set;
                                            the new set is used from the next block. Every
                                            block sees all settings old or all new
``model_valid`` in the cycle of bin 0 at    The model is late. The block uses the previous
the partition port                          model, reference and working step, and the
                                            turn pends for the next block
``model_valid`` in the cycle before bin 0   In time. R1 and R2 meet in the cycle of bin 0,
                                            and the block takes the pending step plus the
                                            new turn as its working step
``model_valid`` while a block is open,      Late, used from the next block
through the cycle of bin 255
``model_valid`` during state initialization Taken into the model register like any other
                                            model; one during the core reset is lost
AXI access during a reset or state          Not accepted after the fourth core edge from the
initialization                              reset's fall at its port until both resets are
                                            released and initialization has ended. A
                                            transfer taken before is answered as the
                                            Kangri-SRT specification gives under Resets
Bins during state initialization            Ignored and not counted
Complete report of an unmasked carrier      Ignored, ``LATE_REPORT`` counted
from the end of the round window to
``floor(1024/ENGINES)`` cycles after the
broadcast (341 at three engines)
Report of a masked carrier in that time     Ignored, not counted
=========================================== ================================================
