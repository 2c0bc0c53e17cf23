=====================================================
r08: a flow-built clock tree, and routing to the end
=====================================================

The placed database of r07 with a new clock-tree stage (commit b2eb91f) and
the reserved-track obstructions shortened at macro pins, eight threads. The
stages of commit 6dadaa7 build the same design from a clean checkout, with
the final database finished from the routed one.

Why the tree was deep
=====================

With the r07 placement the old stage gave 7.60 ns at the latest sink, 6.55 ns
mean, 2.61 ns of skew and port registers 1.56 ns from the mean (slow corner,
placement parasitics). Its latest path, to the ``clk1`` pin of a slot 1
macro, passed 19 cells:

.. code-block:: text

   0.440  clk (in)        125 fF of unbuffered wire to clkbuf_0_clk at (1285, 634)
   0.583  clkbuf_0_clk
   0.31 0.27 0.26 0.26 0.26   delaybuf_174 to 178
   0.407  clkbuf_1_0_0_clk, 0.480 clkbuf_leaf_0_clk, 0.445 delaybuf_168
   0.422  g_slot[1].u_gate_slot, at (902, 895), 1,333 um from the pin
   0.345 0.434  two levels of clk_slot[1]
   0.41 0.30 0.27 0.27 0.44 0.37 0.26   seven more delaybuf cells

The builder moves the driver of every net it builds to the middle of that
net's loads, so after the tree the root gates stood 400 to 2,292 um from the
pin, and the pin net became a tree across the die. It then padded every leaf
to the latest one with chains of ``clkbuf_16``, 210 in all and 12 (3.3 ns)
on the latest path. The record of r06 said the root gates stand beside the
pin; that held before the tree only.

The new stage
=============

The stage now builds the root level itself: one ``clkbuf_16`` at each pin for
the root gates and one for the free clock, a ``clkbuf_16`` trunk buffer beside
each root gate, all held in place while the builder makes a tree for each
trunk and each fine-grained gate's net (12 branch nets and 73 gate nets). It
balances the groups with 164 ``clkdlybuf4s`` cells. The root gates end
4 to 25 um from the pin.

.. code-block:: text

   tree:    clk at the slow corner, 7296 sinks in 91 groups, 1.802 to 4.536 ns, mean 3.993 ns
   round 0: clk at the slow corner, 7296 sinks in 91 groups, 3.879 to 4.589 ns, mean 4.354 ns
   placed:  clk at the slow corner, 7296 sinks in 91 groups, 3.880 to 4.602 ns, mean 4.360 ns

========================== ============ ===========
Slow corner, placement RC  old stage    new stage
========================== ============ ===========
insertion, max / mean      7.60 / 6.55  4.57 / 4.33
skew                       2.61         0.69
port registers from mean   -1.56        -0.21
fast corner max / skew     2.76 / 0.99  1.69 / 0.28
setup / hold after repair  -0.60 / 0.02 +0.49 / 0.02
stage run time             129 s        188 s
========================== ============ ===========

Larger leaf clusters (30 within 100 um, 40 within 90 um), smaller ones (12
within 45 um), ``-balance_levels`` and ``-sink_clustering_levels 2`` gave no
gain. The earliest sink already passes nine cells (3.88 ns), and the gates of
``u_contrib`` with 336 registers each take three levels, so 4.0 ns needs a
shallower leaf level or split gates, which were not tried.

Global and detailed route
=========================

Global routing reached zero overflow. Its repair met setup on its own
estimate (+0.008 ns), but once the repaired nets were routed again the
estimate read -3.642 ns, on a BM path whose ``place10259`` buffer now drives
a long detour (3.37 ns). Such paths are left to the ECO stage, which times
extracted wires.

With the obstructions shortened at the macro pins the detailed router
converged:

.. code-block:: text

   iteration  0   40,266
   iteration  4      326
   iteration  8        2
   iteration 24        0

The antenna check then found 774 nets. Each repair round inserts diodes and
routes again, and after detailed routing the router starts that second route
from the guides of the whole design (52,299 markers at its first iteration),
so each round took about 35 minutes. Two rounds inserted 4,691 diodes and left
27 nets over the ratio. The router warned that after detailed routing
``repair_antennas`` should run one iteration (GRT-0121), where the stage asks
for three. The stage took 6,893 s in all.

.. code-block:: text

   [INFO ANT-0002] Found 774 net violations.     after the first route
   [INFO ANT-0002] Found 74 net violations.      after round 1
   [INFO ANT-0002] Found 27 net violations.      after round 2

Whole sign-off run
==================

The routed database was finished (fill, extraction) and streamed to GDS, and
``signoff run signoff/sbd.toml`` ran whole on it with six threads (1,797 s to
the DRC result). The run wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock size design bench mutants coverage
   pass on the design, failed only on a stale pending row:
         gatesim equiv rtl placement macros grid routing power ir drc lvs
         corners parasitics sdc constrained exceptions record
   OPEN  structure    latch scan_lockup_0, unread input ahb_htrans[0]
   OPEN  crossings    118 clk/hclk crossings with no [[crossing]] entry
   OPEN  antenna      27 nets, worst 617.08 against 400.00 on met3
   OPEN  slack        setup/func/ss -2.9259 ns, 2 of 15164 endpoints
                      hold/func -0.118 (ss) to -0.162 ns (tt), up to 27 endpoints
                      hold/shift/ss -1.6145 ns, u_regs/req to u_request_sync/meta
   OPEN  clocks       port_skew/func/ss 0.5115 ns (at most 0.5); slew/tt 591.47 ps (at most 150)
   OPEN  electrical   slew/ss 570 pins, worst 4.173 ns; capacitance/ss 31 pins
   OPEN  faults       the rule check fails without the planted wire
   SIGNOFF FAIL sbd (not signed off): 7 passed

Routing, DRC and LVS are clean (the macros are black boxes to DRC), and the
bench passes on the final netlist. Static IR drop is 0.045% with ideal
supplies at the met5 pins, and power is 90.3 mW, of which 49.3 mW are the
macros' estimate.

The configuration then gained the missing entries: the lockup latch and
``ahb_htrans[0]`` under ``[[allow]]``, the handshake's request, acknowledge and
core reset state as synchronizers, and the held index, clear and read data
as qualified crossings, and the macros' address and mask pins under
``[[timing.macro_pin]]``. ``--only structure,crossings,electrical`` on the
same design then passed structure and crossings. The stale pending rows are
gone.

The project's own checks on the same final database:

.. code-block:: text

   rules          reserved_met4 317, padding 7, clock_layers 564     FAIL
   scan_shift     8 chains of 922 and 923 cycles, 83 gates, 0 SCE off scan_en   PASS
   reset_4state   RESET 4STATE PASS
   clock_targets  slow: 4.819 ns max, 4.347 ns mean, skew 1.013 ns, port registers +0.472 ns   FAIL
                  fast: 1.998 ns max, skew 0.539 ns, port registers +0.288 ns   PASS
   utilization    45.97%, aspect 1.499 (on the scan database)            PASS
   idle_power     4.08% of full load (1.653 mW against 40.515 mW)        PASS

The fault runs of scan shift, reset, clock targets, utilization and idle
power failed as they must (idle power at 26.85% with every root gate held
open). The padding misses are antenna diodes that
the route stage put against scan flops. The clock-layer misses are segments
of the trunk nets that the detailed router laid on met1 and met2 beside the
gates' pins; the global router keeps clock nets on met3 and met4, the
detailed router does not.

Worst paths
===========

Setup at the slow corner runs from ``u_bm/gamma[8]`` through a GF multiplier
lane to ``u_bm/delta[5]``. In the finish stage's report a ``nand2_1`` in that
cone takes 2.97 ns, driving 262 fF where it may drive 93 fF, and the launch
clock arrives 0.42 ns after the capture clock. Hold in function mode fails from a macro's capture register into the
scan-data pin of the next flop in its chain. Hold in shift mode fails where
the two clock trees meet: both clocks run at the shift period there, and the
``hclk`` tree is about 2 ns shorter than the ``clk`` tree.

ECO stage
=========

The ECO stage (``make eco``) repairs the routed database with parasitics
extracted at each corner. Its first runs stopped twice: on five scan flops
with a diode against them (the placement check), and on non-orthogonal
wires (DRT-1010) after extraction in the same session. The stage now moves
those diodes and extracts in a session of its own. Its third run inserted
34 buffers and 343 hold buffers, rerouted 882 nets with no router violation,
and left 65 antenna nets. Finished the same way, that database read
-3.447 ns of setup on the flow's typical extraction, against -2.335 ns
without the ECO. Its worst path passes a ``nand2_2`` of 3.86 ns on one of the
rerouted nets. The sign-off run on that database (same configuration as the
committed one) agreed:

.. code-block:: text

                     without ECO          with ECO
   setup, func, ss   -2.926 ns, 2 ends    -4.426 ns, 8 ends
   hold, func, tt    -0.162 ns, 23 ends   -0.062 ns, 1 end
   hold, shift, ss   -1.614 ns, 49 ends   -1.564 ns, 40 ends
   slew over, ss     465 pins, 4.17 ns    306 pins, 5.90 ns
   antenna nets      27                   65

The hold repair works, but the reroute lengthens setup paths and long nets,
so the ECO is not in the chain to the final database yet. Its next version
should keep the repaired nets on their global routes and repair antennas on
the nets it touched only.
