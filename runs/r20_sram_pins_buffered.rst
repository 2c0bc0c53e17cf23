=================================================
r20: SRAM pins buffered, trim trunks routed alone
=================================================

Run r19 took the mapping with XOR2 and XNOR2 cells in the GF multipliers
only (``SYNTH_XOR_MODULES = sbd_gf_mult*``, 45.56% starting utilization)
through the whole flow and missed sign-off on three things that its own new
steps left behind (runs/r19_trunk_lift.rst): an SRAM address net loaded
with about 90 diodes (slew 1.71 ns), 17 clock-trunk segments off met3 and
met4 on the nets that the skew trim's bypass changed, and a macro clock pin
that set the skew at 0.724 ns. This run takes the same netlist through the
flow with a repair for each.

Built from synthesis on an empty build folder with eight threads and
``SYNTH_XOR_MODULES=sbd_gf_mult*``:
``make route`` and ``make eco`` by the flow of commit aa04a9c, then ``make
handoff`` and ``make signoff NUM_CORES=8 SIGNOFF_THREADS=13
SIGNOFF_RECORD=1``. That first record run (r20a below) failed on one net,
and commit 602ad16 added a third ECO round as a stage of its own; the
stages from it on ran again (r20b), and ``make handoff`` and the record
run followed. Up to ``11_eco`` the stages of r20a and r20b are the same
files. The stages up to ``10_route`` ran with the route stage's scripts as
committed in aa04a9c; the one change there (``route_trunks`` takes an
optional list of nets) leaves its default path as it was.

What changed against r19
========================

* SRAM input pins over the antenna ratio (``flow/macro_antenna.tcl``,
  review row R50). At the start of each ECO round, ahead of its repair, and
  in each round of the antenna stage, every macro input pin that
  ``check_antennas`` finds over the ratio gets a ``buf_4`` of its own, 11 um
  out from the macro's edge past its 10 um halo. The pin's net is then a
  short wire, and the long run ends on a standard-cell gate, where diodes
  work. Clock pins are reported and left.
* Skew trim, trunk nets (R51). The trunk nets that the bypass changes are
  routed on met3 and met4 alone with every other net held
  (``route_trunks`` with the nets given), in the trim's own session; the
  swapped cells' nets follow in a session of their own
  (``TRIM_STEP=rest``, ``12_trim_rest``) with the trunks held. Markers that
  the trunk route leaves against held trunks go to the final route, which
  holds nothing.
* Skew trim, macro pins (R52). Macro clock pins are held to the earlier of
  the latest register and the registers' bound less a further 40 ps, and a
  ``clkdly_`` balancing buffer that alone feeds a late pin's leaf is taken
  out where no delay cell does.

Trials on r20's routed database
===============================

Before the trim ran in the flow, its new code ran on a copy of
``10_route.odb`` standing in for ``11_antenna.odb`` (four threads, a
folder of its own):

* the trunk route of the five changed trunk nets, every other net held,
  ended at 8 met3 spacing markers between the new routes and held trunks;
* the same route with every trunk net free (routed ones with their wires)
  did not converge: 150 to 200 markers for ten iterations, against held
  signal wires, and was stopped;
* with the markers left to the final route: the rest step ended at 0
  markers, the final route at 0, and the rule check counted 0 trunk
  segments off met3 and met4.

Synthesis to route
==================

Synthesis, placement, tree, global route, trunk stage, lift and route
reproduce r19: detailed placement slack -0.383 ns, global route +0.231 ns
of setup and -0.058 ns of hold after its repair, the trunk stage's 807 nets
with 3 antenna violations left and the same three gates lifted (12 ring
obstructions, 0 left), and the route's markers by iteration (35,096,
15,372, 13,259, 1,205, 102, 9, 0) and its 24 antenna nets after one round.

ECO and antenna stage
=====================

.. code-block:: text

   ECO round 1: setup -0.475 ns before repair, hold +0.115 ns;
     24 antenna nets on the routed database, 11 macro input pins over the
     ratio, each given a buf_4 beside the pin:
       g_slot[0].g_macro[0] addr1[2], addr1[4]
       g_slot[0].g_macro[1] addr0[3], addr0[6], addr0[7], addr0[8]
       g_slot[2].g_macro[0] addr0[5], addr1[2], addr1[5]
       g_slot[2].g_macro[1] addr1[2] (met3), din0[15] (met4)
     repair: 21 cells resized, 8 buffers; 42 new or resized cells,
     92 nets rerouted; antenna rounds 16 and 1 nets (52 and 4 diodes),
     then 0; 1,562 s (r19: 1,904 s, 1 net left)
   ECO round 2: setup +0.060 ns, hold +0.115 ns; no antenna net;
     2 cells resized, 2 buffers; 7 nets split (five at the middle of their
     route, two at the driver, as in r19); three buf_16 nets left;
     11 new or resized cells, 21 nets rerouted; 0 antenna nets; 635 s
     (r19: 2,052 s)
   ECO round 3 (r20b, stage 11_eco_3): setup +0.063 ns, hold +0.114 ns;
     u_slots/_2150_/B 1.66 ns, wire17598/X 0.09 pF over their limits;
     1 cell resized, no net split, three buf_16 nets left;
     2 nets rerouted; 0 antenna nets; 555 s
   antenna stage: 0 nets over the ratio, no round; 50 s (r19: 953 s)

r19's address net ``g_slot[0].g_macro[1]`` ``addr0[3]`` is among the pins
buffered in the first round, so it took no diodes.

Skew trim
=========

r20a and r20b logged the same trim, line for line, apart from run times.

.. code-block:: text

   register pass 1: 3.216 to 4.021 ns, 0.805 ns; bound 3.886 ns
     clkdly_1983, 1984, 1985 (clkbuf_2) above u_bm/_20596__split14,
     split8, split9 taken out; 413 registers over, 64 delay cells swapped
   register pass 2: 3.216 to 3.901 ns, 0.685 ns; 24 over, 16 with neither
     a delay cell below the gate nor a buffer above it; 1 swap
   macro pass (pins held to 3.846 ns):
     g_slot[1].g_macro[0] clk0 3.932 ns: clkdly_1464 (clkbuf_2) above
       clkleaf_1561 taken out
     g_slot[1].g_macro[1] clk0 3.926 ns: clkdly_1493 s25 to s18
     g_slot[2].g_macro[0] clk1 4.004 ns: clkdly_1519 s25 to s18, then s15
       (3.848 ns, 2 ps over the macro bound, no faster cell; left)
   trunk route: clkdly_net_1836, 1840, 1841, clkgroup_net_52, 53 on met3
     and met4 alone, 8 met3 spacing markers against held trunks, left
   rest (trunks held): 0 markers; 363 s (r20b: 398 s)
   final route (nothing held): 3 markers, then 0; 0 antenna nets; 333 s
     (r20b: the same, 396 s)

``scripts/clock_targets.tcl`` on r20a's final database, slow corner with
the final extraction: insertion 3.901 ns max (``u_bm/out_sigma[235]``) and
3.655 ns mean, skew 0.685 ns from 3.216 ns at ``u_loc_out/buffer[417]``,
port registers -0.384 ns (PASS); fast corner 1.499 ns max, 0.273 ns skew.
No macro pin is the latest sink.

``runs/pictures/r20_routed.png`` is its final GDS (``flow/picture_gds.py``,
as ``make picture-routed`` runs it, on r20b's final GDS).

Sign-off
========

r20a, the first record run (``make signoff NUM_CORES=8 SIGNOFF_THREADS=13
SIGNOFF_RECORD=1``, 18:43 to 19:34 UTC, on the database without the third
ECO round): SIGNOFF FAIL, 30 items passed; failed: electrical alone (frozen,
levels and record not applicable). Electrical: 6 slew pins at the slow
corner in each mode, worst ``u_slots/_2150_/B`` and ``ANTENNA_1466/DIODE``
at 1.659 ns, and 1 capacitance pin, ``wire17598/X``, 90.81 fF against 81.49
fF. That is one net, driven by a buffer that the second ECO round's repair
inserted, with the first round's diodes on it; r19's ``_2150_/B`` (1.661 ns)
and ``wire17587/X`` (90.88 fF) were the same net under its r19 name. Setup
+0.062 ns, hold +0.015 ns (fast corner); antenna, DRC (2,815 s), LVS and
routing passed. The make that ran it was stopped during the project's own
checks (idle power), after the rule, scan, reset, clock target and
utilization checks had passed, each with its fault run; the command itself
ran to its verdict and renewed ``runs/signoff.csv``, which was taken back.

r20b, the second record run, same command, on the database with the third
ECO round (from 20:24 UTC): SIGNOFF FAIL, electrical the only failing
item (below, r20b's end). Electrical: 3 slew pins at
the slow corner in each mode, worst
``u_slots/g_slot[2].g_macro[1].u_sram/place12266/A`` and
``ANTENNA_3744/DIODE`` at 1.591 ns against 1.5 ns; no capacitance pin over
its limit. The net is ``u_slots/net13662``: a ``buf_16``
(``u_slots/wire13672``) driving ``g_slot[1].g_macro[1]`` ``din0[8]`` and a
``buf_4`` beside the next macro column (``place12266``), with two diodes.
Every ECO round reported it over its limits and left it, since the split
takes only a net with one load when the driver is a ``buf_8`` or larger
(R44); in r20a it was under the limit, and the third round's resize of
``wire17598`` is the one change between them on that side of the design,
whose bearing on this net was not traced. Setup +0.062 ns (ss), hold
+0.015 ns (ff), as in r20a; rebuilt passed against the views then in
``handoff/`` (commit 5d0042a).

Before this run, the default mapping had moved into ``flow/config.mk``
(commit 356a733), which the synthesis stamp covers, so the next ``make``
ran synthesis through scan insertion again. Its netlist equals, byte for
byte once the checkout's path is replaced, the one that a fresh clone of
that commit synthesized in its CI run. The outputs of the later stages were
then dated after it by hand, so that the record run read r20b's database as
built; they were not run again. A global placement that the first such
``make`` started was stopped before it wrote anything, and so was a resize
stage that a second one started after a first dating that gave the files
times a few nanoseconds apart.

Outcome
=======

r20 meets starting utilization (45.56%), the clock targets (3.901 ns,
0.685 ns), the rule counts and, in sign-off, antenna, LVS, routing, setup
and hold, and each repair did what it was written for: no SRAM pin took
diodes, no trunk segment left met3 and met4, no macro pin set the skew, and
r19's heavy net passed. It misses sign-off's electrical item on one
``buf_16`` net with two loads, which no ECO round splits. So the default
mapping stays every module (commit 356a733's change to it is taken back),
the hand-off views and ``runs/signoff.csv`` stay r16's, and starting
utilization stays open with r20 as its sixth attempt.

Not yet done, in the order the log supports: in the last ECO round, split
a net of a ``buf_8`` or larger with more than one load by buffering its far
loads near them (``insert_buffer -load_pins``), and run the record and
release runs again; about 2.5 hours from the ECO with both sign-off runs.

r20b's end
===========

The command ended at 21:13 UTC in SIGNOFF FAIL, 30 items passed; failed:
electrical alone (frozen, levels and record not applicable); DRC passed
(2,876 s), LVS, routing, antenna, rebuilt and faults passed. It renewed
``runs/signoff.csv``, which was taken back. Of the project's own checks, the
rule counts, scan shift, four-state reset, clock targets, starting
utilization (45.56%), idle power, the macro pin edges and the LEF passed,
each with its fault run where it has one; the Liberty checks had not ended
when this record was committed.
