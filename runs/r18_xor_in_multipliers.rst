==================================================
r18: XOR2 cells in the GF multipliers, whole flow
==================================================

Starting utilization at the frozen outline was 45.08% with XOR2 and XNOR2
cells kept in every module (runs r09 to r16), against the specification's
46% +- 0.5. Run r17a kept them in the GF multipliers only and reached 45.56%,
but was judged at detailed placement alone. This run takes that mapping
through the whole flow and sign-off.

Flow of commit 2787652 (``SYNTH_XOR_MODULES = sbd_gf_mult*``, the default
at that commit), built from synthesis in the build folder of r16 with eight
threads (``make views NUM_CORES=8``); the skew trim stage is that of commit
5aeb681 (below). Every other stage is r16's. The default is back to every
module (``*``) from commit 2bb8511, whose netlist is byte-identical to r16's
(``cmp`` of ``1_synth.v``, synthesized again in a folder of its own).

Synthesis and placement
=======================

=================================== ============== ==============
Figure                              r16            r18
=================================== ============== ==============
synthesized cells, macros out       48,053         54,890
utilization entering placement      45.08%         45.56%
global placement HPWL               2,799,050 um   3,154,803 um
worst slack, detailed placement     +0.054 ns      -0.383 ns
worst slack after the tree          +0.136 ns      +0.155 ns
global route, before its repair     -0.799 ns      -0.973 ns
global route, after its repair      +0.178 ns      +0.167 ns
global-route hold after repair      -0.003 ns      -0.041 ns
global-route usage, overflow        30.46%, 0      33.10%, 0
=================================== ============== ==============

Placement reproduced r17a exactly (same HPWL and slack). Its worst placed
path runs from ``u_slots/read_slot[0]`` (``sdfrtp_1``), through three
placement buffers (3.6 ns) and a ``nand2_1`` driving the slot-data
select (2.0 ns), into ``u_fill/wr_data[18]``. It is the slot select's
fanout, not an XOR tree: ``u_fill`` has 16,419 um2 of cells in r17a against
16,496 um2 with every module mapped, so the explanation given in r17's
record (the fill unit's parity logic mapped to NAND trees) was wrong. The
tree stage's repair met it.

The placed picture and the global-route congestion map of r18
(``runs/pictures/r18_placed.png``, ``r18_congestion.png``) are made by the
commands of ``make pictures`` on r18's ``7_dpl.odb`` in a folder of their
own: 30.55% usage, no overflow. ``r18_routed.png`` is its final GDS
(``flow/picture_gds.py``). The pictures without a prefix stay r16's.

Route and ECO
=============

.. code-block:: text

   detailed route (trunks held), markers by iteration
     0      1      2      3     4    5   6   7   8
     34780  15088  13601  1552  178  59  21  21  0
   antenna round: 148 nets, 558 diodes; incremental route 2593, 674, 517,
     50, 0; 33 pin violations left; stage 3,138 s (r16: 2,048 s)

   ECO round 1: setup +0.306 ns, hold +0.051 ns, 39 slew and 7 capacitance
     violations; 21 cells resized, 14 buffers, 1 hold buffer; 36 new or
     resized cells, 80 nets rerouted; antenna rounds 33, 10 and 10 nets
     (148, 76, 55 diodes); 2,119 s
   ECO round 2: setup +0.341 ns, hold +0.122 ns, 11 slew and 2 capacitance
     violations; 1 cell resized, 3 buffers; 3 nets split:
       fill_wr_data[59]                    sdfxtp_4
       u_slots/_0914_                      inv_1
       u_bm/g_lane[9].u_mult/net10266      buf_4
     five nets driven by a buf_12 or buf_16 left; 7 new or resized
     cells, 14 nets rerouted; antenna 2 nets (12 diodes); 1,096 s

Clock tree after the ECO
========================

The skew trim of r16 (macro branches only) found no late macro pin and
swapped nothing. ``scripts/clock_targets.tcl`` on its database with the
ECO's typical extraction:

.. code-block:: text

   FAIL clk slow insertion 4.030 ns max at u_hd_out/buffer_data[56], 3.658 ns mean
   FAIL clk slow skew      0.807 ns from 3.223 ns at u_loc_out/buffer[379]
   PASS clk slow port_registers -0.394 ns worst at u_loc_out/loc_data[5]

r16 had 3.887 ns max, 3.553 ns mean and 0.667 ns. The late tail is the
output registers of ``u_hd_out`` (behind ``clkgroup_71`` and ``72`` on
trunk 24 and 25) and a few branches of ``u_slots``, ``u_fill`` and
``u_rank``; each has a ``clkdlybuf4s25_1`` or ``s50_1`` between its
clock gate and its leaves, placed by the tree stage to balance it on
global routes. The early tail is ``u_loc_out``, whose leaves hang straight
off their gates.

The trim stage now also moves register branches: every register later
than 4.0 ns or the earliest register plus 0.7 ns, less 30 ps, has the
delay cell nearest above its leaf, below its clock gate, swapped for the
next faster one, in passes while one is late. On r18's database: 366
registers over the bound of 3.893 ns in the first pass, 52 delay cells
swapped; 25 in the second, one more; nine ``u_bm/out_sigma`` registers at
3.896 to 3.899 ns have no delay cell below their gate and stay. At the
swap: 3.223 to 3.899 ns, 0.676 ns of skew.

Trunk antennas
==============

The trunk stage repairs the trunks' antennas in three rounds on their own
route and reports what is left. In r16 it ended at 0; here it ended at 3
(26, 6 and 5 nets by round, with 34, 9 and 7 diodes placed), and the stage
stops after its third round. The route and ECO stages hold the trunks,
so the same three stayed to the end, each over the met3 side-area ratio of
400 at one gate: ``clkgroup_net_36`` at ``clkdly_1087/A`` (479),
``clk_rank_trunk_4`` at ``clkgroup_9/A`` (404) and ``clk_rank_trunk_6`` at
``clkgroup_22/A`` (430).

Commit 5aeb681 tried a repair in the skew trim stage: a diode beside each
such gate, legalized with every other cell locked, and the net routed again
on met3 and met4 with every other net held, as the trunk stage routes. The
held route ended with 6 markers (shorts on met3 at the new diode beside
``clkgroup_9``),
which the final route, with nothing held, cleared by moving 11 segments of
``clkgroup_net_9`` and ``clk_rank_trunk_4`` onto met1 and met2; and
``clkgroup_net_36`` kept its violation (460): its diode did not change the
ratio that the check gives for that gate, and why was not found. The rule check then failed on clock layers, so commit
608fc71 took the step out again.

Clock tree after the trim
=========================

The register pass ran after the macro pass, so the macro pin
``g_slot[2].g_macro[0]`` ``clk1``, at 3.995 ns below the registers' first
4.030 ns, was the latest sink once they had moved, and no pass looked at it
again. ``scripts/clock_targets.tcl`` on the final database: insertion
3.995 ns max and 3.647 ns mean, skew 0.772 ns (from 3.223 ns at
``u_loc_out/buffer[379]``), port registers -0.383 ns. Running the register
pass first would have let the macro pass take that pin; this is not in the
stage and was not run. On r16's ECO database the register pass swaps
nothing (3.220 to 3.887 ns against a bound of 3.890 ns, run in a folder of
its own), so r16 is unchanged by it.

Sign-off
========

``SIGNOFF_RECORD=1 make signoff NUM_CORES=8 SIGNOFF_THREADS=13`` on r18's
final database (with the diode step of commit 5aeb681), 22:44 to 23:30 UTC:
SIGNOFF FAIL, 27 items passed; failed: antenna, drc, electrical and
faults. Its figures were written to ``runs/signoff.csv`` and then taken
back, since r18 is not the released design.

======================================== ======================= =======================
Item                                     r16                     r18
======================================== ======================= =======================
setup, func, ss                          +0.088 ns               +0.341 ns
hold, worst of both modes and corners    +0.134 ns (ff)          +0.027 ns (ff)
slew over 1.5 ns                         0                       15 pins (ss), 2 (tt)
capacitance, fanout                      0                       0
routing (router markers), LVS            clean                   clean
DRC (macros as black boxes)              clean                   1 (m4.7, met4 hole area)
antenna                                  0                       1 net
idle power                               5.04%                   4.99%
======================================== ======================= =======================

* Antenna: ``clkgroup_net_36`` at ``clkdly_1087/A``, 460.36 against 400
  on met3 (above).
* Electrical: two nets in ``u_slots``, the B input of ``_1410_`` with its
  diode ``ANTENNA_634`` at 2.55 ns, and the A input of
  ``g_slot[2].g_macro[1]``'s ``place12240`` with 12 diodes at 1.73 ns.
  The ECO's second round had reported five nets driven by a ``buf_12`` or
  ``buf_16`` over their limits and left them (R44's split does not take a
  driver that size); the first net is one of them (``u_slots/net11734``,
  driven by ``place11734``, a ``buf_12``), and the second was not traced.
* DRC: one met4 hole under 0.2 um2 at (1,795.06, 1,143.78) um, where r16
  had none; its cause was not looked into.
* Faults: the command runs the rule check on the clean database before
  planting its wire, and the rule check failed there on the 11 clock-layer
  segments.
* Worst setup path: ``u_bm/control[46]`` to ``u_bm/sigma[295]``, +0.341 ns.
  Worst hold path at every corner and in both modes: ``g_slot[2].g_macro[0]``
  ``p0_rdata[15]`` to ``p0_rdata[16]`` (read-data capture flops, next in the
  scan chain), +0.027 ns at the fast corner.

Own checks: starting utilization 45.56% (pass); clock targets fail (skew
0.772 ns, above); rule counts: reserved met4 0, padding 0, clock layers 11
(fail); scan shift through all eight chains, the four-state reset, idle
power (4.99%, 2.581 against 51.691 mW), the macro pin edges, the LEF and the
Liberty models pass, each fault run failing as it must.

Outcome
=======

The mapping with XOR2 cells in the GF multipliers only meets starting
utilization and improves setup, and its routed design misses on things the
flow has no repair for at that stage: trunk antennas that the trunk stage
leaves behind, late register branches after the ECO, and a few heavy nets
that the ECO's split does not take. The default goes back to the full
mapping (r16's netlist, byte for byte), r16 stays the design, and starting
utilization stays open, with this run as its fourth attempt. What r18 points
to, not yet done: antenna rounds in the trunk stage that clear what its
diodes did not (jumpers with ``repair_antennas -jumper_only``, or more
rounds); the register pass ahead of the macro pass in the skew trim; and the
ECO's split extended to ``buf_12`` and ``buf_16`` drivers.
