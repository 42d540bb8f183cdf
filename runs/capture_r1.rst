Capture timing, layout runs r17 and r18
=======================================

In test mode both tree roots take ``scan_clk``, so when ``scan_en`` falls for
the capture pulse the registers of the ``reg_clk`` tree and those of the
``core_clk`` tree clock each other on one edge across the register port. The
functional mode has no hold check between the two clocks, and the shift mode
was the only test mode that sign-off timed. We added the ``capture`` mode
(``scan_mode`` = 1, ``scan_en`` = 0, every port at 4.0 ns on ``scan_clk``, no
exception between the trees) and timed the signed-off layout (run r17) in it
before changing anything.

Capture on r17
--------------

Sign-off's slack check passed in capture at SS, TT and FF on r17 (63 items,
run ``capture_probe``). The worst capture hold at FF was +12.2 ps, a scan-in
pin inside the history inversion. In capture the tree arrivals at FF were 82 ps
at the register side of the port and 141 to 151 ps at its core side, about
60 ps apart, and the cross-tree paths still met hold:

.. code-block:: text

   Startpoint: u_reg_port.hold_addr[3]$_DFFE_PP_   (clock network delay  82.2)
   Endpoint:   u_reg_port.cmd_addr[3]$_DFFE_PP_    (clock network delay 174.6)
     _054829_/Y  INVx1    134.03
     hold3016/Y  BUFx2    153.76
     hold3017/Y  BUFx2    166.46
     hold3018/Y  BUFx2    179.17
     hold3019/Y  BUFx2    191.19
     _054830_/Y  AO32x1   220.07
                 slack (MET)  40.67

The hold buffers on these paths came from the repair in the shift mode. The
scan flip-flop's Liberty view (SDFHx1) holds a hold check on its D pin with no
condition on SE beside the two conditioned ones, so the shift mode, with both trees on ``scan_clk``, timed the functional paths
of the register port as well and padded them. Capture was therefore safe by a
side effect of the shift repair and not by design.

Fix
---

Repair after the clock tree now reads all three modes at both corners, so the
capture paths are padded for their own sake. Layout run r18 is r17's flow with
that change and nothing else. On r18 at FF in capture, 40 of the 110 endpoints
of the register-port paths (the command words and the request synchronizer
into the ``core_clk`` tree) carry 211 hold buffers between them, and would
miss hold by up to 49 ps without them (``hold_wdata[18]`` to
``cmd_wdata[18]``, six buffers). The figure without buffers is the slack less
the delay of the buffer stages on the path, read from the path in OpenSTA. It
is an estimate, since taking the buffers out would also change the wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - Capture hold at FF, worst
     - +12.2 ps (scan-in pin)
     - +12.8 ps (scan-in pin)
   * - Capture hold at FF, register-port paths
     - +29.6 ps
     - +29.9 ps
   * - Capture setup at SS, worst
     - +853 ps (reset bound)
     - +836 ps (reset bound)
   * - Hold buffers in the layout
     - 3,388
     - 3,257
   * - Func setup at SS, worst
     - +32.3 ps
     - +19.3 ps

Sign-off on r18 (``--only slack,electrical,crossings``) passed in all three
modes. Crossings needed one more entry: in capture the asynchronous resets
reach their synchronizers' first stages on ``scan_clk``, and they are listed
for that mode alone.

Not done
--------

The ``reg_clk`` tree is not balanced against the ``core_clk`` tree in test
mode. Delaying the register tree's ``scan_clk`` branch by about 60 ps would
remove most of the 211 buffers, but it would change the shift mode's chain 15
and the port budgets on ``scan_clk``, and the repair closes the paths already.
