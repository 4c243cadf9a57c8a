..
   ===========================================================================
   111_top_tree_buffered.rst : top tree with a buffer at each partition pin
   ===========================================================================

====================================================
Run 111: top tree with a buffer at each partition pin
====================================================

Setup
=====

The placement of run 109 was given its tree again at commit ``c04a137``,
which drives each partition clock pin through a BUFx12 at the pin and takes
the tap 100 ps earlier for its delay.

Result
======

In a trial on the same placement the slew at the partition pins fell from
760 ps to 33 ps. In the flow run the spine's mean was 720 ps, the tap
target 413 ps, and the partition pins came to at most 678 ps, with the
partitions' own 327 ps on top::

   Clock core_clk                       min      max
    386.16         network latency u_spine/u_model_bcast/.../CLK
            678.38 network latency u_carrier0/clk
      0.00  326.92 internal clock latency

Setup after repair was -659.8 ps (TNS -286,221 ps) and hold -786.4 ps,
with hold repair again stopped at its cap of 7,174 buffers.

Diagnosis
=========

The taps are as late as the tree's nodes near the partitions allow, and
the divider's branch still runs far behind the core registers. Both need a
trunk of the project's own from the clock pin: the partitions' pins on a
balanced branch that arrives early by their insertion delay, and the
divider's gate at the root so that its registers line up with the core's.

Not run
=======

Routing of this tree was not started before the session's sign-off run of
the partition, to keep memory for it.
