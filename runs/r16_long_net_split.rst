=====================================
r16: long nets split in the last ECO
=====================================

Flow of commit a8162ba, built from synthesis on a clean build folder with
eight threads (``make signoff NUM_CORES=8``). The stages up to ``10_route``
and the first ECO round are those of r15 (flow 7f82eec) and logged the same
counts; only the ECO's second round changed.

Cause
=====

Sign-off's electrical item failed in r14 and r15 on one net,
``u_slots/port1_data[163]``: the Q of ``g_slot[2].g_macro[1]``'s read-data
capture flop ``p1_rdata[3]`` (``sdfxtp_4``, padded, so the ECO keeps its
size), 345 fF against 341.5 fF and 1.721 ns at its farthest load.

* The flow's own extraction sees it too: in this run the net carries
  329.5 fF in the max-RC extraction of ``10_route`` and 329.6 fF in the
  first ECO round's (``*D_NET`` totals of ``reports/*_slow.spef``), so the
  miss is not a difference between extractions.
* ``repair_design`` judges the net on those parasitics but buffers it on a
  Steiner estimate of its wire. The estimate puts the driver at
  (1,368, 1,133) um, a ``buf_4`` and the 11 diodes at y = 940 um and the
  next flop's SCD at (1,809, 1,122) um: 139.5 fF of wire at the slow
  corner, about 724 um at the estimate's 0.193 fF/um (met2 and met3). The
  routed wire in ``10_route`` is 1,791 um (551 um of met1, 1,121 of met2,
  14 of met3, 84 of met4), 2.5 times the estimate, against a half-perimeter
  of 651 um. On the estimate a buffer helps nothing, so the repair left the
  net.
* ``report_check_types`` without ``-violators`` names only the worst pin of
  each check, which is why the ECO's log had shown another net.

Fix
===

``flow/eco.tcl``, in the second ECO round only (``ECO_SPLIT=1``): after
``repair_design``, every signal net whose pins still exceed 90% of the
design's transition limit (``set_max_transition 1.5`` in
``constraints/sbd_ports.sdc``) or any capacitance limit, on the round's
own extraction at the slow corner, gets a ``buf_8`` beside its driver that
takes all its loads. The report is parsed line by line and the stage stops
on a line it does not know. A clock net, a macro driver or a driver that is
already a ``buf_8`` or larger is reported and left. The router then
connects the split nets afresh with the other touched nets. The comment in
the script says the route was about twice its Steiner length; the figures
above put it at 2.5 times.

Route and ECO
=============

.. code-block:: text

   detailed route (trunks held), markers by iteration
     0      1      2      3    4   5  6  7
     26064  13007  11085  904  39  1  1  0
   antenna round: 102 nets; incremental route to 0 markers
   23 nets left over the ratio; stage 2,048 s

   ECO round 1 (extracted at max and min RC): setup -0.154 ns, hold +0.110 ns,
     29 slew and 12 capacitance violations; 18 cells resized, 14 buffers,
     32 new or resized cells, 69 nets rerouted; antenna rounds 28, 13 and 5
     nets (159, 118, 68 diodes); 1,749 s
   ECO round 2: setup +0.103 ns, hold +0.110 ns, 6 slew and 4 capacitance
     violations; 2 cells resized, 2 buffers; then 2 nets split:
       u_slots/port1_data[163]       sdfxtp_4, capture flop p1_rdata[3]
       u_bm/g_lane[9].operand_b[4]   nand3_4
     net11042 (a buf_16 on a macro address net) left;
     6 new or resized cells, 12 nets rerouted; antenna 5 nets to 0
     (54 diodes); 881 s

Round 1 ran beside two placement trials (run r17), so its time is longer
than r15's. The skew trim swapped the same delay cell as in r15
(``clkdly_1361``, ``clkdlybuf4s25_1`` to ``clkdlybuf4s18_1``, for the
``clk0`` pin of ``g_slot[0].g_macro[1]`` at 3.924 ns against the latest
register at 3.887 ns), and its last route with nothing held ended at 0
markers and 0 antenna nets.

Sign-off
========

``make signoff`` with ``SIGNOFF_RECORD=1`` and ``SIGNOFF_RELEASE=1`` ran the
project's own checks but not the command, which stopped at once with
SIGNOFF ERROR ("CI and releases compare figures with the record; write it
in a run of your own"). ``scripts/signoff.sh`` now refuses the two flags
together. The two runs followed on the same database, each on its own:

``signoff run signoff/sbd.toml --record`` (14 threads, 15:55 to 16:36
UTC): SIGNOFF FAIL, 30 items passed, record N/A (19 figures written to
``runs/signoff.csv``). Electrical's only failure was its pending row: with
no pin over a slew, capacitance or fanout limit, the command asked for the
row to go, and it went.

======================================== ======================= =======================
Item                                     r15                     r16
======================================== ======================= =======================
setup, func, ss                          +0.088 ns               +0.088 ns
hold, worst of both modes and corners    +0.133 ns (ff)          +0.134 ns (ff)
slew over 1.5 ns at ss                   14 pins                 0
capacitance at ss                        1 pin                   0
routing (router markers)                 clean                   clean
DRC, LVS (macros as black boxes)         clean                   clean
antenna                                  0                       0
clock-pin slew at tt                     129.6 ps                129.6 ps
IR drop, worst rail                      0.05%                   0.05%
======================================== ======================= =======================

``signoff run signoff/sbd.toml --release`` on the same database with the
record committed and the electrical row gone (14 threads, 16:37 to 17:13
UTC): SIGNOFF PASS, 32 items passed, frozen and levels not applicable;
``record`` passes (21 items within 2% of ``runs/signoff.csv``).

Own checks on r16 (``make signoff``, the Liberty check and its fault run
again on the record run): rule counts 0, 0 and 0 (57,649 met4 shapes, 7,382
padded cells, 792 trunk nets with 0 segments off met3 and met4 and 0 pin
stubs), each fault run failing as it must; clock targets pass at the slow
corner: insertion 3.887 ns max and 3.553 ns mean, skew 0.667 ns, port
registers -0.271 ns; idle power 5.04% of full load (2.418 against
47.974 mW); scan shift through all eight chains (922 to 923 cycles) and the
four-state reset pass; met3 and met4 at the macros' pin edges 0 markers;
the LEF against the GDS and the three Liberty models against the record
run's port slacks pass. Starting utilization, 45.08% against 46% +- 0.5,
stays open (run r17). Worst paths: :doc:`r16_worst_paths`.

The hand-off views built here have the checksums that the committed views
in ``handoff/`` carry from the first build of r16 (sign-off's ``rebuilt``
passes).

Pictures
========

``runs/pictures/r16_routed.png`` is r16's final GDS (``flow/picture_gds.py``).
The placed picture and the congestion map are r13's; r16's placement and
global route are built by the same stages.
