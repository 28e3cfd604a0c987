.. ============================================================================
.. t10_top_scan_stitch.rst    Scan chains of the placed top
.. ============================================================================

============================
T10 Scan stitch of trf_top
============================

1. Run
======

``make top-stitch`` reads the T09 placement and stitches the top's own
scan flops by location, one clock domain at a time. Each SI leaves the tie
cell that placement split out for it, and ``scan_out[16]`` to
``scan_out[19]`` leave the buffers that held them low. A port buffer is
placed beside each of the eight scan ports. The partition chains (0 to 15)
already pass through the top's ports in the RTL and are not touched.

The domain of a flop is found by walking its clock pin back through the
clock gates to a port. The reset synchronizers (``trf_reset_sync``) are
``DFFASRHQNx1`` cells with no scan twin, so they stay out of every chain.
A chain that would end on the first stage of a ``trf_sync`` swaps its last
two flops. None did in this run.

2. Chains
=========

The clk flops are cut by height into three bands of equal count. Each band
is walked east along its lower half in 10 um columns and back west along
its upper half, so that both ends lie near the scan ports on the west edge.
``SDFHx1`` has only ``QN``, so a chain of odd length is seen inverted at
its ``scan_out``. The chains are listed below, from the stage log and
``build/trf_top/scan_stitch/chains.txt``.

.. table:: Top scan chains (T10)

   =====  ==========  =====  ========  ==================================  ===================================
   Chain  Clock       Flops  Polarity  First flop                          Last flop
   =====  ==========  =====  ========  ==================================  ===================================
   16     clk         1,380  direct    ``u_sensor_if.throttle_reg``        ``u_op_queue.in_data_q[9]_reg``
   17     clk         1,381  inverted  ``u_op_queue.entry_q[0][11]_reg``   ``u_op_queue.in_data_q[4]_reg``
   18     clk         1,381  inverted  ``u_reg_port.rdata_q[9]_reg``       ``trim[7]_reg``
   19     sensor_clk  34     direct    ``u_sensor_if.code_source[7]_reg``  ``u_sensor_if.code_source[12]_reg``
   =====  ==========  =====  ========  ==================================  ===================================

.. code-block:: text

   scan_stitch: 4176 flops in 4 chains, 325 tie cells removed, links 18854 um in all, longest 94.4 um

3. Not checked
==============

No shift simulation of the top chains was run. ``scripts/scan_shift_sim``
builds its bench for one netlist with its own models, and the top's
netlist holds the partitions and the sensor as black boxes.
