=================
Integration notes
=================

``sbd`` is delivered as a hard block for sky130hd: GDS, LEF, Liberty timing
views, the final netlist, SPEF and the sign-off SDC of each mode. This page
lists what the chip around it must provide. Ports and protocols are specified
in :doc:`interface`.

Clocks and resets
=================

``clk`` runs at 75 MHz and ``hclk`` at 50 MHz. The two are asynchronous and
every crossing inside the block is synchronized, so the chip needs no timing
relation between them. In scan shift both run at 25 MHz from one tester
source.

``rst_n`` and ``hresetn`` may be asserted at any time, independently. Each is
released inside the block on the second rising edge of its own clock after the
pin rises. ``hresetn`` must rise synchronously to ``hclk``, as AHB-Lite
specifies, within the same 10 ns input budget as the other AHB inputs,
because the AHB slave's front end takes it without a synchronizer. The fabric
may then start a transfer at the first rising edge after the release. The
slave takes it and adds up to 2 wait states while the rest of its logic
leaves reset. The read port needs no such care, because ``in_ready`` stays
low until the core's release.

The read port carries an 8-bit ``in_tag`` of the controller's choice with
every codeword. The block returns it unchanged in the locator header and on
``hd_tag``, and does not require tags to be distinct or in any order.

Port timing
===========

The block's port budgets hold from the mean clock arrival at its own
registers:

=================== ============ ============= =======================
Ports               Clock        Input delay   Output delay
=================== ============ ============= =======================
``in_*``            ``clk``      5.3 ns        6.0 ns (``in_ready``)
``loc_*``           ``clk``      5.3 ns        6.0 ns
``hd_*``            ``clk``      5.3 ns        6.0 ns
``ahb_*``           ``hclk``     10 ns         11 ns
=================== ============ ============= =======================

Every port is characterised with a ``sky130_fd_sc_hd__buf_2`` driver and a
15 fF load. ``loc_ready`` and ``hd_ready`` reach the output registers' load
enables through at most two gates, so the downstream Chien search may drive
them combinationally within its own budget.

Power
=====

The block's power pins are its met5 straps, ``VPWR`` and ``VGND``. The
standard cells and the six macros share one supply. The static IR-drop budget
of the block is 3% of the supply on each rail, measured with each macro drawing
5 mW while accessed. The chip's own drop from its bumps to the block's straps
adds to this.

Routing over the block
======================

Signals inside the block use met1 to met4, and met5 carries only the power
straps. One met4 track in four, at x = 0.46 + 3.68 j um from the block's west
edge, is kept free of the block's own wires, vias and straps for the chip's
feedthroughs. Over the two macro columns the macros' own met4 covers those
tracks, so they are free only outside the macro outlines.

Some of the macros' met4 signal pins lie within a reserved track's keep-out,
27 pins on each macro. They can only be reached on met4, so on those tracks
the block's wire runs up to 2.72 um beyond the macro's top or bottom edge.
Every such track lies over a macro column and is closed to feedthroughs there
anyway. The full-height tracks that the chip can use are those west of the
west column, in the channel between the columns, and east of the east column.
