=========================================
r11 and r12: the macros' pin edges
=========================================

Two runs of the closure flow that each changed one thing at the turned
macros' edges, eight threads. r11 went to detailed routing, r12 to global
routing. Both use the SRAM abstract of the kit.

r11: via places at the pin edges
================================

In r10 the router reached the east-edge pins (port 0) with met4 alone: from
an access point on the half track 0.70 um inside the edge it ran 0.68 to
1.36 um of met4 along the edge and then out to a via 0.68 um outside, for
example::

   - u_slots/g_slot\[0\].g_macro\[0\].u_sram/dout0\[10\] ...
     NEW met4 ( 586960 419900 ) ( 588340 * )
     NEW met4 ( 586960 419900 ) ( * 420580 0 )
     NEW met3 ( 588340 419900 ) M3M4_PR

That run along the edge is what met the abstract's met4 fingers. A via on
the pin itself would have put its met3 within reach of the abstract's met3
strip 0.62 um inside the edge, so the floorplan of r11 placed each column
so that both pin edges lie 0.12 um outside a via place, which leaves the
via's met3 0.30 um from the strip. The columns moved from 171.12, 778.32
and 1,385.52 um to 164.10, 771.30 and 1,378.50 um, and the rows moved too
(below).

The router still ran met4 along both edges, and flagged it 0.35 um from the
fingers:

.. code-block:: text

   iteration   0      1      2     3    4    5 ... 17   18 ... 30
   markers  28451  11326   9993  1059  354  275 ... 181  370 ... 444

   violation type: Metal Spacing
     srcs: inst:u_slots/g_slot\[1\].g_macro\[0\].u_sram/u_macro net:.../dout1\[16\]
     bbox = (771.5700, 480.9500) - (771.9200, 481.6700) on Layer met4

All 444 are met4 spacing, 434 of them against a macro, now on the west
edges as well. A gap of 0.35 um is legal at the minimum spacing, so the
router applies the wide-metal spacing of 0.4 um to the macro's
obstructions, and at 0.4 um no x gives both edges a via place (the macro is
0.24 um, mod 0.46, wider than the places repeat). The antenna check then
found 153 nets, and the single repair round stopped in its incremental
route on GRT-0232, so r11 has no routed database.

The kit's GDS shows that the abstract is the cause. Along the two met4 pin
edges the GDS has no met4 between the pins, only the pins' own wires, and
its first met3 is the vssd1 ring 1.36 um inside, which the LEF already
carries as a pin. The flow's copy of the LEF (``flow/sram_lef.py``) now
takes the met3 and met4 obstructions of that 1.66 um band from the GDS: 141
obstructions are cut back to the band's edge and the 107 pin wires from
1.06 to 1.66 um are added. Sign-off checks the macros' own GDS, not this
copy.

The global route of r11 ended with 73 overflowed edges, all in one row of
routing cells at y 1,607.7 to 1,614.6 um over the upper macros, on port 1's
address nets (``addr1``, met3 pins on the north edges).

r12: north edges and routing cells
==================================

The upper macros' north edges lay 0.45 um below a routing-cell boundary in
r10 (13 overflowed edges, all there) and 0.43 um above one in r11 (73). In
both, most of each 1.06 um met3 pin lay in a cell that the macro nearly
fills. The lower macros' north edges, 0.67 um (r10) and 1.55 um (r11) above
a boundary, overflowed nowhere, nor did any south edge. The floorplan now
keeps both north edges 0.6 to 2 um above a boundary: rows at y 125.95 and
952.83 um, north edges 1.75 and 0.63 um above.

.. code-block:: text

   r12 global route         overflow  setup (ns)  hold (ns)  antenna on guides
   before repair            0         -0.543      -0.018
   after repair             0         +0.251      +0.043     1,300 -> 49 in five rounds, 6,866 diodes

r12 kept the kit's abstract and was not routed further. Run r13 combines
both changes.

Also in these runs
==================

* The chain stitch traces a flop's D through buffers when it looks for a
  synchronizer's first stage, and no segment ahead of a lockup latch ends on
  one. In r11 the segment before ``scan_lockup_0`` ends on
  ``u_regs/req_clear[0]``.
* The global-route stage repairs slew and capacitance 20% inside their
  limits, repeats that and setup repair after hold repair, and repairs
  antennas on the guides with congestion allowed (r10 stopped there on
  GRT-0232).
