slice_place_10: timing-driven placement
=======================================

The slice missed the placed-setup goal of -0.365 ns at the slow corner after
the first RTL (``slice_place_7``, -0.417 ns). The worst paths started at the
working anchors in the slice registers, which drive the segment search of all
four correction lanes:

.. code-block:: text

   u_slice_regs.anchors_q[76]/Q (sg13g2_sdfrbpq_1)   0.820  slew 0.695
   g_lane[2].u_correct._2256_/Y (sg13g2_inv_1)       1.126  slew 1.042
   ...
   g_lane[1].u_correct.distance_q[4]/D               6.990   slack -0.417

The segment search compared the level with three anchors, chose one, and then
subtracted it. The RTL now subtracts every anchor at once and chooses the
difference by the borrows (``dmu_correct_lane``), which takes the compare off
the subtract's path. The next placement (``slice_place_8``) was worse, at
-1.135 ns, because a small gate drove 89 fF to a register that global placement
had put far away; with the placement not driven by timing, such nets vary from
run to run.

Global placement was then made timing-driven, and a maximum transition of
0.75 ns was set for the slice, so that repair buffers the configuration nets.
Two faults followed, both found by the floorplan check (``slice_place_9``).
Timing-driven placement removes all buffers first, which took away the
scan-enable tree built at the first global placement, and its repair buffered
the A_DOUT nets, which must load only their capture registers. The chains are
now stitched after global placement, and the A_DOUT nets are marked don't-touch
when their registers are placed. The check now follows inverters as well as
buffers and fails on an odd count.

==================== ============== ============== ===============
figure               slice_place_7  slice_place_8  slice_place_10
==================== ============== ============== ===============
setup WNS, slow (ns) -0.417         -1.135         +0.500
setup TNS, slow (ns) -7.872         -34.934        0.000
hold WNS, fast (ns)  -0.248         -0.239         -0.232
utilization          51.8%          ..             53.8%
==================== ============== ============== ===============

Hold is before repair, with ideal clocks. Utilization rose by 2 points with the
repair buffers of the timing-driven placement, and every region stays under
60%.
