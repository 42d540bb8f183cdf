Layout run r5: scan ports without constraints in functional mode
=================================================================

With the functional constraints as committed, the flow stops at the check
after detailed placement:

.. code-block:: text

   32 unconstrained endpoints, such as scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13]
   Checks after placement failed; the design is in 3_5_place_dp-failed.odb.

The scan chains are stitched after global placement. From then on each
``scan_out[i]`` is driven by the last flip-flop of its chain, and each
``scan_in[i]`` drives the SI pin of the first one. The functional constraints
give these 32 ports no delay, so their paths are not timed. The shift
constraints time them, but the flow reads one file, and sign-off will find the
same ports open in functional mode.

The fix belongs in the functional constraints: an input delay on ``scan_in``
and an output delay on ``scan_out``, as for the other ports, keeping
``scan_en`` as it is. Runs r2 to r4 used a copy with these four lines added:

.. code-block:: tcl

   set_input_delay {*}$outside -max 330 [get_ports scan_in*]
   set_input_delay {*}$outside -min 0 [get_ports scan_in*]
   set_output_delay {*}$outside -max 470 [get_ports scan_out*]
   set_output_delay {*}$outside -min 0 [get_ports scan_out*]

With them, the check passes. Until the committed constraints have them, the
flow stops here, as it should.

The early sign-off run on the placed design of r7 finds the same 32 ports and
passes the taps:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 8 s
   FAIL  constrained  17 of 19 items passed, 112 s
           fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 11 more
           fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more

The functional constraints now give the scan ports the budgets of the sample
ports. Run r9, with them and no copy, passes the check after placement and
repeats the timing of r8.
