=================
Integration notes
=================

``sbd`` is delivered as a hard block for sky130hd: GDS, LEF, Liberty timing
views at the slow, typical and fast corners, the final netlist, SPEF and the
sign-off SDC of each mode. The die is 2,652.82 by 1,776.16 um (Release 1.3;
Release 1.2 was 2,678.58 by 1,795.20 um). The six
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros are turned R90 and stand in
three columns of two on the west side, with a 99.01 um strip west of them and a
190.66 um channel between columns. The logic fills the east region. This page
lists what the chip around the block must provide. Ports and protocols are
specified in :doc:`interface`.

The pin, clock pin, track, power and scan figures below are printed by
``scripts/handoff/integration_figures.tcl``, which reads them from a
database and fails when it cannot compute one of them. The values given here
come from the final database of run r22 (``build/flow/final.odb``), and the
track figures from that of run r24, which built r22 again, printed by this
command::

    INTEGRATION_DB=build/flow/final.odb openroad -no_init -no_splash -threads 2 -exit \
        scripts/handoff/integration_figures.tcl

Its fault run (``scripts/handoff/integration_figures_fault.tcl``, same
variable) cuts the scan input of one flop in a copy of the database and
passes only if the script then fails on that chain.

The clock insertion delays and the ``scan_en`` settle time are not printed
by the script. They are given under `Figures of the final run`_.

Pins
====

Signal pins are on met3 on the west and east edges and on met2 on the south
and north edges. From the final database of run r22, with the
span of the pin centres along the edge (y on the west and east edges, x on
the south and north edges, from the die's south-west corner):

====== ================= ====== ==== ====== ============== =====================
Edge   Port              Dir    Pins Layer  Pin size (um)  Span (um)
====== ================= ====== ==== ====== ============== =====================
west   ``in_chan``       in     2    met3   0.80 x 0.30    824.50 to 863.26
west   ``in_data``       in     32   met3   0.80 x 0.30    826.54 to 914.26
west   ``in_tag``        in     8    met3   0.80 x 0.30    828.58 to 918.34
west   ``in_pass``       in     3    met3   0.80 x 0.30    834.70 to 920.38
west   ``in_ready``      out    1    met3   0.80 x 0.30    851.02
west   ``in_first``      in     1    met3   0.80 x 0.30    853.06
west   ``in_last``       in     1    met3   0.80 x 0.30    916.30
west   ``in_valid``      in     1    met3   0.80 x 0.30    922.42
east   ``loc_data``      out    64   met3   0.80 x 0.30    836.74 to 1,065.22
east   ``hd_data``       out    32   met3   0.80 x 0.30    842.86 to 1,061.14
east   ``loc_first``     out    1    met3   0.80 x 0.30    857.14
east   ``hd_first``      out    1    met3   0.80 x 0.30    867.34
east   ``hd_tag``        out    8    met3   0.80 x 0.30    875.50 to 1,063.18
east   ``hd_valid``      out    1    met3   0.80 x 0.30    899.98
east   ``loc_last``      out    1    met3   0.80 x 0.30    948.94
east   ``loc_valid``     out    1    met3   0.80 x 0.30    950.98
east   ``loc_ready``     in     1    met3   0.80 x 0.30    973.42
east   ``hd_last``       out    1    met3   0.80 x 0.30    975.46
east   ``hd_ready``      in     1    met3   0.80 x 0.30    1,030.54
east   ``hd_chan``       out    2    met3   0.80 x 0.30    1,048.90 to 1,067.26
south  ``clk``           in     1    met2   0.28 x 2.00    1,326.41
south  ``rst_n``         in     1    met2   0.28 x 2.00    1,329.17
south  ``ahb_hwdata``    in     32   met2   0.14 x 0.485   1,740.87 to 1,931.77
south  ``ahb_hrdata``    out    32   met2   0.14 x 0.485   1,743.17 to 1,929.47
south  ``ahb_hsize``     in     3    met2   0.14 x 0.485   1,745.47 to 1,876.57
south  ``ahb_hready``    in     1    met2   0.14 x 0.485   1,747.77
south  ``hresetn``       in     1    met2   0.14 x 0.485   1,754.67
south  ``ahb_haddr``     in     12   met2   0.14 x 0.485   1,773.07 to 1,938.67
south  ``ahb_hreadyout`` out    1    met2   0.14 x 0.485   1,791.47
south  ``ahb_htrans``    in     2    met2   0.14 x 0.485   1,798.37 to 1,940.97
south  ``ahb_hsel``      in     1    met2   0.14 x 0.485   1,828.27
south  ``hclk``          in     1    met2   0.14 x 0.485   1,860.47
south  ``ahb_hresp``     out    1    met2   0.14 x 0.485   1,874.27
south  ``ahb_hwrite``    in     1    met2   0.14 x 0.485   1,897.27
north  ``scan_en``       in     1    met2   0.14 x 0.485   1,315.37
north  ``scan_out``      out    8    met2   0.14 x 0.485   1,317.67 to 1,333.77
north  ``test_mode``     in     1    met2   0.14 x 0.485   1,336.07
north  ``scan_in``       in     8    met2   0.14 x 0.485   2,614.87 to 2,630.97
====== ================= ====== ==== ====== ============== =====================

That is 49 pins on the west edge, 114 on the east, 90 on the south and 18 on
the north. The pin placer orders neither the bits of a bus nor the buses of a
port, so the chip takes every bit's position from the LEF. The supply pins
are on met5 and are described under `Power`_.

Clocks
======

``clk`` runs at 75 MHz and ``hclk`` at 50 MHz. The two are asynchronous, and
every crossing inside the block is synchronized. Neither clock may run faster
than its rated frequency, and ``clk`` must run at no less than a quarter of
``hclk``'s frequency, because the register handshake waits a fixed four
``hclk`` cycles for a stale acknowledge. In scan shift both run at 25 MHz from
one tester source.

Both clock pins are on the south edge. ``clk`` sits at the middle of the edge,
below the root clock gates, and ``hclk`` is among the AHB-Lite pins. From the
final database of run r22, with the pin centre and the count of
cell clock pins (registers, latches, clock gates and macro ports) that each
one feeds:

======== ====== ====== ============= ========== ======== ================== =======
Pin      Edge   Layer  Size (um)     x (um)     y (um)   From middle (um)   Sinks
======== ====== ====== ============= ========== ======== ================== =======
``clk``  south  met2   0.28 x 2.00   1,326.41   1.00     0.00               7,828
``hclk`` south  met2   0.14 x 0.485  1,860.47   0.24     +534.06            107
======== ====== ====== ============= ========== ======== ================== =======

The block's own tree runs from each pin to its registers and macros. The port
budgets below count from the mean arrival of the clock at the block's
registers, so the chip's tree must deliver the clock to the ``clk`` and
``hclk`` pins earlier than to its own sinks by that insertion delay, at each
corner. The Liberty views already contain it in every port arc.

Figures of the final run
------------------------

These figures are from run r22, on its routed database with extracted
parasitics. The insertion delay is the mean arrival of the clock at the
block's registers, as printed in the header of each corner's Liberty view
(``handoff/sbd_slow.lib``, ``sbd_typical.lib`` and ``sbd_fast.lib``, written
by ``make handoff`` from ``build/flow/views_work/sbd_<corner>.boundary``).
The ``scan_en`` settle time is measured as described under `Scan`_.

===================================== ============ ============ ============
Figure                                slow         typical      fast
===================================== ============ ============ ============
``clk`` insertion delay (ns)          3.004        1.638        1.072
``hclk`` insertion delay (ns)         2.001        1.082        0.712
``scan_en`` settle time (ns)          20.69        not needed   not needed
===================================== ============ ============ ============

Resets
======

``rst_n`` resets the core domain and ``hresetn`` the AHB-Lite slave. Either
may be asserted at any time, independently, and each asserts asynchronously.
Each is released inside the block on the second rising edge of its own clock
after the pin rises, through a two-stage synchronizer, so the two domains may
leave reset in either order.

``hresetn`` must rise synchronously to ``hclk``, as AHB-Lite specifies, within
the same 10 ns input budget as the other AHB inputs. The slave's front end
(address-phase capture, ``ahb_hreadyout`` and ``ahb_hresp``) takes it without
a synchronizer, so that a transfer at the first ``hclk`` edge after the
release is taken and held with up to 2 wait states while the rest of the
slave leaves reset. ``rst_n`` needs no such care. ``in_ready``, ``loc_valid``
and ``hd_valid`` stay low until the core's release, so the streaming ports
simply wait for it.

Software can see the core's reset in ``STATUS.CORE_RESET``, about two
``hclk`` cycles after ``rst_n`` changes. While the core is in reset a
core-side register access completes at once with OKAY, a read returns 0 and a
write is dropped. Software should therefore wait for CORE_RESET to read 0
before it clears or reads the counters.

Keep each clock running while its reset is asserted. Some registers take their
reset at clock edges, and the root clock gates open during a reset for that
purpose. In function mode either clock may stop, low, only while nothing is in
flight on its side: no transfer for ``hclk``, and no codeword, stream beat or
core-side access for ``clk``. The four-state reset check
(``scripts/reset_4state.py``) holds ``rst_n`` low for 8 ``clk`` edges and
``hresetn`` for 5 ``hclk`` edges with both clocks running, and a shorter reset
is not verified. In test mode both synchronizers are bypassed (see `Scan`_).

Port timing
===========

The block's port budgets hold from the mean clock arrival at its own
registers:

=========================== ============ ============= =======================
Ports                       Clock        Input delay   Output delay
=========================== ============ ============= =======================
``in_*``                    ``clk``      5.3 ns        6.0 ns (``in_ready``)
``loc_*``                   ``clk``      5.3 ns        6.0 ns
``hd_*``                    ``clk``      5.3 ns        6.0 ns
``ahb_*``                   ``hclk``     10 ns         11 ns
``hresetn``                 ``hclk``     10 ns
``scan_in``, ``scan_out``   ``clk``      5.3 ns        6.0 ns
=========================== ============ ============= =======================

Every port is characterised with a ``sky130_fd_sc_hd__buf_2`` driver and a
15 fF load. ``loc_ready`` and ``hd_ready`` reach the output registers' load
enables through at most two gates, so the downstream Chien search may drive
them combinationally within its own budget.

Routing over the block
======================

Signals inside the block use met1 to met4, and met5 carries only the power
straps. One met4 track in four, at x = 0.46 + 3.68 j um from the block's west
edge, is reserved for the chip's feedthroughs. Each track keeps 0.45 um clear
on each side of its centre (half its 0.3 um wire and the 0.3 um met4 spacing), and the
met4 power straps sit between the tracks. The LEF leaves a track open
wherever neither a macro nor the block's own met4 covers it.

A track is usable over the full height only if no met4 enters its keep-out
anywhere along it: neither a macro's own met4 (its obstructions and pins)
nor a met4 wire, via or pin of the block. The SRAMs' own met4 covers their
outlines, so the tracks over the macro columns are closed, and the rule, which
reserves one track in four across the whole outline, is not met there; the
block lists this as an open item. In the final database of run r24 (r22's flow
built again, with r22's views), 382 of the 721 tracks on the die are free over
the full height, and they form four ranges:

========== ========== ============ ============ ========
First j    Last j     From x (um)  To x (um)    Tracks
========== ========== ============ ============ ========
0          29         0.46         107.18       30
143        194        526.70       714.38       52
308        359        1,133.90     1,321.58     52
473        720        1,741.10     2,650.06     248
========== ========== ============ ============ ========

The first range lies over the fill strip, the second and third over the two
channels between the macro columns, and the last over the east region. The
other 339 tracks cross a macro's met4. Of the block's 56,214 met4 wires, vias
and pins, 18 enter a keep-out, all of them met4 supply wires over the macro
columns, on tracks that the macros already close.

Power
=====

The block's power pins are its met5 straps, ``VDD`` and ``VSS``. The standard
cells and the six macros share this one supply. The straps run east-west over
the whole core and come in ``VSS``/``VDD`` pairs, 3.4 um apart centre to
centre, which lie on the turned macros' met4 supply bars; every ``VSS`` strap
has its ``VDD`` partner. From the final database of
run r22:

======= ====== =========== =========== ========================== ====================
Net     Pins   Width (um)  Pitch (um)  Centres, y (um)            Extent, x (um)
======= ====== =========== =========== ========================== ====================
``VSS`` 68     1.60        25.84       24.82 to 1,756.10          10.12 to 2,642.70
``VDD`` 68     1.60        25.84       28.22 to 1,759.50          10.12 to 2,642.70
======= ====== =========== =========== ========================== ====================

The block's static IR drop is signed off at 3% of the supply on each rail,
with every met5 pin taken as an ideal source, so the chip must connect its
grid to every strap on met5. The load is the power of the block's workload
over its busy window, with each macro taken as drawing 5 mW while accessed.
The chip's drop from its bumps to the straps adds to the block's.

Physical verification
=====================

In the block's sign-off the kit's SRAM macros are black boxes to DRC and LVS.
Their pins are compared and the spacing and shorts of the block's metal to
theirs are checked, but nothing inside the macros is. The chip's full-chip run
must add what the block's run leaves out:

* the macros' layout, from the kit's
  ``sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds`` (the
  block's GDS carries the same cells, merged by the flow),
* the macros' LVS netlist, from the kit's
  ``sky130_sram_macros/spice/sky130_sram_2kbyte_1rw1r_32x512_8.spice``,
* DRC and LVS runs with the six macros included, not abstracted.

The block reaches each macro's met4 pins on its west and east edges with a
via on the pin, 0.35 um inside the macro's outline, and its met3 runs out
from there. The flow placed those vias against obstructions that it takes
from the macros' GDS along the two pin edges, since the kit's LEF blocks
that band with met4 and met3 that the layout does not have. On the block's
merged GDS, met3 and met4 within 3 um of those edges pass width and spacing
(``scripts/check_macro_edges.py``, run r22), but the full-chip DRC is the
first run to check them with every layer of the macros.

Scan
====

The block has full scan, stitched after global placement into chains from
``scan_in[c]`` to ``scan_out[c]``. The ``hclk`` flops lead chain 0 and every
other flop is on ``clk``. Where chain 0 passes from the ``hclk`` tree to the
``clk`` tree a ``sky130_fd_sc_hd__dlxtn`` lockup latch, open while ``hclk`` is
low, gives the next flop half a cycle of hold. The latch adds no shift cycle.
In the final database of run r22, 7,382 scan flops are in 8 chains:

======= =========== =============== =================================
Chain   Flops       Lockup latches  Clocks along the chain
======= =========== =============== =================================
0       923         1               ``hclk``, then ``clk``
1 to 5  923 each    0               ``clk``
6, 7    922 each    0               ``clk``
======= =========== =============== =================================

The lockup latch ``scan_lockup_0`` follows flop 98 of chain 0, the last
``hclk`` flop, and is placed at (1,451.30, 35.36) um. A full load or unload
therefore takes 923 shift cycles.

The tester drives the block as follows:

* ``test_mode`` is high for the whole test and low in function. It bypasses
  both reset synchronizers, so ``rst_n`` and ``hresetn`` reach the flops
  directly, and both must be held high while shifting.
* Shift is ``test_mode`` and ``scan_en`` high, with ``clk`` and ``hclk`` at
  25 MHz from one tester source. ``scan_en`` also holds every clock gate open.
* ``scan_en`` changes only while both clocks are stopped, and the clocks
  restart only once it has settled at every pin it drives.

``scan_en`` is timed in neither mode. The function SDC holds it low and the
shift SDC holds it high, so its tree (one load on every scan flop and clock
gate) is built for slew, not for delay. The settle time is its slow-corner
delay to the farthest pin, with the port's ``buf_2`` driver, the extracted
slow-corner parasitics and the SDC's 5% late derates. It is measured on the
final database like this, and the figure goes into the table under `Figures
of the final run`_::

    read_db build/flow/final.odb
    read_liberty $SLOW_LIB
    read_liberty $SRAM_LIB
    read_spef build/flow/views_work/sbd_slow.spef
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports scan_en]
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -late -net_delay 1.05
    report_checks -from [get_ports scan_en] -unconstrained -path_delay max

The settle time is the data arrival time of the reported path. ``SLOW_LIB``
and ``SRAM_LIB`` are the Makefile's, and ``sbd_slow.spef`` is written with
the kit's maximum RC rules by ``make views``.

Registers
=========

The AHB-Lite slave and its register map are specified under Registers in
:doc:`interface`. What the chip needs from it:

* The slave decodes ``ahb_haddr[11:0]``, so it needs a 4 KB window on the
  fabric. Only word transfers are legal. Any other size, or an address not in
  the map, gets a two-cycle ERROR response and has no other effect.
  ``ahb_htrans[0]`` is not used.
* ``ID`` at offset 0x000 reads 0x5342_4401, which a bring-up test can check.
  ``ID``, ``STATUS`` and ``SCRATCH`` are in the ``hclk`` domain and answer
  with no wait state.
* ``SLOTS``, the counters ``CW_IN``, ``CW_OUT`` and ``FRAME_ERR``, and
  ``CLEAR`` are in the core domain. Each access crosses by a handshake and
  holds ``ahb_hreadyout`` low: at the rated clocks for 5 or 6 wait states,
  up to 10 when it closely follows another core-side access, and up to 12
  as the first after an ``hclk`` reset, so the fabric must accept up to 12
  wait states.
* The counters are 16 bits and wrap at 65,536, and software clears them
  through ``CLEAR``.
