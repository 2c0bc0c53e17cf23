==================================================================
r19: XOR2 in the GF multipliers, trunk gates lifted, antenna stage
==================================================================

Run r18 took the mapping with XOR2 and XNOR2 cells in the GF multipliers
only (``SYNTH_XOR_MODULES = sbd_gf_mult*``, 45.56% starting utilization)
through the whole flow and missed sign-off on three clock-trunk antenna
violations, two heavy nets, one met4 hole and the clock targets
(runs/r18_xor_in_multipliers.rst). This run takes the same netlist through
the flow with a repair for each of those classes.

Built from synthesis on an empty build folder with eight threads
(``make signoff NUM_CORES=8 SIGNOFF_THREADS=13 SIGNOFF_RECORD=1``), flow of
commit 5e08089 up to the ECO, then the antenna stage of commit ce47fce and
the skew trim of commit 40e61b8 (below). The first attempt at commit
3cc9e3d stopped in the first ECO round (DRT-0218, below).

What changed against r18
========================

* Trunk gates lifted to met4 (``flow/route_held.tcl``, ``lift_trunks``,
  stage ``10_2_lift``). A diode joins a trunk net wherever the router finds
  the net, often through met4, so in r18 it did not reach the met3 island of
  the gate it was placed for. For each trunk gate still over its met3 ratio
  after the trunk stage, met3 is obstructed in a ring 4 um round its pin
  (with a 0.7 um window round each trunk pin inside it), the net's met3
  guides there gain a via and a met4 guide, its wire goes, and it is routed
  again in a session of its own, since the router ignores obstructions made
  after its first call in a session.
* Skew trim: the register pass runs before the macro pass, so a macro pin
  that the register swaps leave latest is still seen.
* Last ECO round: a net driven by a ``buf_8`` or larger with one load is
  split by a ``buf_8`` at the middle of its global route (the guide centre
  that best halves the distance from driver to load), not at the driver.
* ECO guide lift (commit 5e08089): every guide on or below the highest
  violated layer moves up, and a pin's kept guide climbs through each layer
  to it. The first attempt of this run, at commit 3cc9e3d, lifted
  ``net13720``'s met1 in one antenna round and its met2 in the next; the
  router then stopped on DRT-0218 with met1 guides left outside the pins'
  routing cells.
* Antenna stage (commit ce47fce, ``flow/antenna_rounds.tcl``,
  ``11_antenna.odb``): more antenna rounds after the ECO, with the trunks
  held, while a net is over the ratio and the rounds make progress (below).
* Skew trim, balancing buffers above a gate (commit 40e61b8, below).

Synthesis to global route
=========================

Synthesis and placement reproduce r18: 54,890 cells with the macros out,
45.56% entering placement, global placement HPWL 3,154,803 um, detailed
placement slack -0.383 ns, +0.155 ns after the tree. Global routing has
r18's usage (33.10%, no overflow) and its slack before repair (-0.973 ns),
but after its repair it reads +0.231 ns of setup and -0.058 ns of hold,
where r18's record gives +0.167 and -0.041 ns; the stage's scripts are
unchanged since r13, and why the repair differs was not looked into. The
trunk stage's antenna violations differ from r18's accordingly.

``runs/pictures/r19_routed.png`` is its final GDS (``flow/picture_gds.py``,
as ``make picture-routed`` runs it). The pictures without a prefix stay
r16's.

Trunks and route
================

.. code-block:: text

   trunk stage: 807 nets on met3 and met4; antenna rounds 29, 6, 3 nets
     (34, 6, 4 diodes), 3 left; 535 s
   lift stage: clkgroup_22/A on clk_rank_trunk_6, clkdly_38/A on
     clkgroup_net_134, clkdly_1087/A on clkgroup_net_36 lifted to met4;
     12 ring obstructions, 0 antenna violations left; 122 s
   detailed route (trunks held), markers by iteration
     0      1      2      3     4    5  6
     35096  15372  13259  1205  102  9  0
   antenna round: 141 nets; incremental route 2389, 536, 433, 14, 0;
     24 pin violations left; stage 2,096 s

ECO
===

.. code-block:: text

   ECO round 1: setup -0.475 ns before repair, hold +0.115 ns;
     34 slew and 3 capacitance violations: 21 cells resized, 8 buffers;
     2 setup endpoints, 2 cells resized (-0.073 to +0.072 ns);
     no hold violation; 31 new or resized cells, 70 nets rerouted;
     antenna rounds 26, 3 and 3 nets (149, 38, 34 diodes), 1 left; 1,904 s
   ECO round 2: setup +0.074 ns, hold +0.114 ns; 13 slew violations:
     2 cells resized, 2 buffers; 7 nets split:
       u_slots/net11732   buf_12    middle of its route (993.6, 58.6)
       u_slots/net11657   buf_12    middle of its route (1062.6, 65.5)
       u_slots/net11734   buf_12    middle of its route (1155.8, 79.3)
       u_slots/net11729   clkbuf_8  middle of its route (1014.3, 1645.7)
       u_slots/net11653   clkbuf_8  middle of its route (1038.5, 1666.3)
       u_slots/_0914_     inv_1     at the driver
       u_slots/net11584   buf_6     at the driver
     left, a buf_16 with more than one load: u_slots/net13662, net13778,
     u_slots/net13666; 11 new or resized cells, 21 nets rerouted;
     antenna 1 net in each of three rounds (12, 11, 11 diodes); 2,052 s

The stage's count line reads "7 nets split at the driver" for all seven,
five of which were split at the middle of their route; the wording is the
script's and was not changed, so that the ECO stage stays as built.

The net left over the ratio is an SRAM address net,
``u_slots/g_slot[0].g_macro[1].u_sram/net10811`` into ``addr0[3]``, over
the met3 side-area rule at the macro pin. Each antenna round gave it 11 or
12 diodes and raised its required ratio by about 1,900, from 3,478 in the
first ECO round to 13,041 in the last report, against a partial ratio of
16,895 that stayed; a met3 violation at a macro pin has only met4 above, so
the guide lift does not take it.

Antenna stage
=============

``flow/antenna_rounds.tcl`` on ``11_eco.odb``, trunks held: round 1 found
the net at a required ratio of 14,954 (the ECO's last diodes counted), round
2 at 16,867, each round placing 11 diodes; round 3 found no net over the
ratio. 953 s.

Skew trim
=========

The trim of commit ce47fce (register pass first, delay cells only) found
411 registers over its bound of 3.886 ns in its first pass and swapped 63
delay cells; its second pass left 0.731 ns of skew (3.216 to 3.947 ns),
with 74 ``u_bm/out_sigma`` registers late and no delay cell below their
clock gates. Their gates (``sdlclkp_4`` clones of ``u_bm/_20596_``) are fed
through chains of three ``clkbuf_2`` cells (``clkdly_96``, ``1841``,
``1985`` above ``_20596__split9``) that the tree stage placed to balance
them. That stage was stopped before its final route, and commit 40e61b8
takes out the chain's last buffer (review row R49):

.. code-block:: text

   register pass 1: 3.216 to 4.021 ns, 0.805 ns; bound 3.886 ns
     clkdly_1983, clkdly_1984, clkdly_1985 (clkbuf_2) above u_bm/_20596__split14,
     split8, split9 taken out; 411 registers over, 63 delay cells swapped
   register pass 2: 3.216 to 3.901 ns, 0.685 ns; 24 over, 16 with neither
     a delay cell below the gate nor a buffer to take out above it; 1 swap
   macro pass: latest register 3.901 ns, no macro pin later
   trim route (trunks held): 0 markers, 0 antenna nets; trunk nets routed
     with the rest: clkdly_net_1836, 1840, 1841, clkgroup_net_52, 53
   final route (nothing held): 0 markers, 0 antenna nets; 509 s

``scripts/clock_targets.tcl`` on the final database, slow corner with the
final extraction: insertion 3.939 ns max at ``g_slot[1].g_macro[0]``
``clk0`` and 3.656 ns mean, skew 0.724 ns from 3.216 ns at
``u_loc_out/buffer[417]`` (FAIL), port registers -0.385 ns. The macro pass
holds each macro pin only to the latest register (3.901 ns at the trim),
not to the skew bound of 3.886 ns, and that pin moved to 3.939 ns between
the trim's extraction and the final one; the margin of 30 ps did not cover
it. Fast corner: 1.516 ns max, 0.289 ns skew.

Sign-off
========

``make signoff NUM_CORES=8 SIGNOFF_THREADS=13 SIGNOFF_RECORD=1`` on r19's
final database, 07:59 to 08:45 UTC: SIGNOFF FAIL, 28 items passed; failed:
electrical, rebuilt and faults (frozen, levels and record not applicable).
Its figures were written to ``runs/signoff.csv`` and then taken back, since
r19 is not the released design.

======================================== ======================= =======================
Item                                     r16                     r19
======================================== ======================= =======================
setup, func, ss                          +0.088 ns               +0.073 ns
hold, worst of both modes and corners    +0.134 ns (ff)          +0.015 ns (ff)
slew over 1.5 ns at ss                   0                       7 pins
capacitance at ss                        0                       1 pin
routing (router markers), LVS            clean                   clean
DRC (macros as black boxes)              clean                   clean
antenna                                  0                       0
idle power                               5.04%                   5.04%
cells synthesized, macros out            48,053                  54,890
======================================== ======================= =======================

* Electrical: the worst slew pin is the SRAM address pin that the antenna
  stage cleared, ``g_slot[0].g_macro[1]`` ``addr0[3]``, at 1.71 ns
  (1.017 ns at the typical corner): the diodes of its eight antenna rounds
  load a net that no repair looked at again. Next is ``u_slots/_2150_/B``
  at 1.661 ns; the other five pins were not traced. Capacitance:
  ``wire17587/X``, 90.88 fF against 81.49 fF. No repair runs after the
  antenna stage.
* Rebuilt: the views in ``handoff/`` are r16's, and this run's differ (1,028
  to 1,035 Liberty entries), as they must for another netlist; ``make
  handoff`` was not run for r19.
* Faults: the command runs the rule check on the clean database before
  planting its wire, and the rule check failed there on 17 clock-layer
  segments (below).
* DRC found no met4 hole (r18 had one), and antenna passes.

Own checks: starting utilization 45.56% (pass, target 46% +- 0.5); clock
targets fail (skew 0.724 ns, above); rule counts: reserved met4 0, padding
0, clock layers 17 segments off met3 and met4 (fail) on the trunk nets that
the trim routed with the rest (``clkdly_net_1836``, ``1840``, ``1841`` and
``clkgroup_net_52`` among those listed), 13 pin stubs; scan shift through
all eight chains, the four-state reset, idle power (5.04%, 2.603 against
51.645 mW), the macro pin edges, the LEF and the Liberty models pass, each
fault run failing as it must.

Outcome
=======

The trunk lift, the ECO's guide lift, the split at the middle of a route
and the antenna stage did what they were written for: no trunk antenna, no
router stop, no net left over the antenna ratio, no met4 hole, and setup
met by 73 ps. The run still misses sign-off and two of the project's own
checks, each on something that a step added here leaves behind:

* the antenna stage loads an SRAM address net with diodes and no
  electrical repair follows it (slew 1.71 ns);
* the trim's bypass leaves the trunk nets that lost a buffer to be routed
  with the rest, and the router put 17 segments of them on met1 and met2;
* the trim's macro pass holds macro pins to the latest register, not to the
  skew bound, so a macro pin set the skew after the final route (0.724 ns).

Not yet done, in the order the log supports: route a trunk net that the
trim changes on met3 and met4 alone, every other net held, as the trunk
stage does; hold macro pins to the same bound as registers; and repair slew
and capacitance on the nets that the antenna stage touched, or split such a
net with a buffer beside the macro pin before its rounds. The default
mapping goes back to every module, r16 stays the design, and starting
utilization stays open, with this run as its fifth attempt.
