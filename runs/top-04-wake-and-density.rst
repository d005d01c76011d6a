Top run 04: wake logic, placement density and the first gate copies
===================================================================

The top was placed on the grown bank outline (147.312 x 220.32 um) with
``make floorplan-top place-top BANK_VIEWS=build/bank08fp``, the bank's floorplan
abstract with the Liberty views of the previous routed bank. The core is
680.616 x 280.80 um and the channels stay at 10.368 um.

In run 03 the wake flops stood at x = 255 um, in the middle of the row, because
their loads are the four banks' wake pins and the steering logic. The
placement now moves the wake and header flops, and the 56 gates between them
and the receive ports, beside the ports after global placement
(``Wake logic: 8 flops and 57 gates moved to x = 6.2 um, y = 255.2 um``). Setup
repair runs after legalization.

At the stock density of 0.60 the trial route overflowed over the north-west
corner of ``u_bank0`` (x 80 to 160 um, y 210 to 282 um), where the broadcast
register, the skid buffer and the first ack queue crowd the strip:

.. code-block:: text

   M2             1747120        871987           49.91%             2 /  0 / 296
   M4             1720811        786578           45.71%             2 /  0 / 426
   M6             2227349        531443           23.86%             3 /  0 / 1120
   Total         13012188       3247503           24.96%             9 /  0 / 1853

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS at SS (ps)
     - TNS (ns)
     - Overflow
     - Wire length (um)
   * - run 03 (old outline, no repair)
     - -103 functional
     - -15.6
     - 0
     - 1,437,700
   * - density 0.60, wake moved, repair
     - -17.4
     - -0.02
     - 1,853
     - 2,041,330
   * - density 0.45, wake moved, repair
     - 0 (+1.3)
     - 0
     - 0
     - 1,769,356
   * - density 0.35, wake moved, repair
     - -120.9
     - -46.9
     - 0
     - 1,891,860

The flow keeps 0.45. Utilization is 73%, and hold is not repaired at this stage
(-56.2 ps).

The first clock tree copies every clock gate once for each group of at most 16
of its loads, lower level first, so that no gate drives a die-wide tree. On
this placement it added 1,085 copies. The registers of ``clk`` then arrived
between 1,146 and 1,435 ps (mean 1,262 ps), against 400 to 1,050 ps in run 02,
and the banks came within -48 to -86 ps of the mean. The balancer put a chain
of about 32 delay buffers in front of the ungated registers, which tracks the
gated branches badly across corners (hold -164 ps at FF on a scan input in a
trial on the run 03 placement). After repair the tree stage ended at
-531.9 ps of setup (TNS -396 ns) on ``u_payload_gate.u_cell/ENA`` and -81.8 ps
of hold, at 75% utilization. The gates' enables are ORs of busy terms from
the west end, the south strip and the east region, and they must now reach
copies across the whole row before a clock edge that is early by the gated
subtree's delay.

Not run: routing, fill, GDS, the final bank views (not available during this
run), IR drop and sign-off. The skew across the hierarchy (100 ps) and the
setup after the tree are open.
