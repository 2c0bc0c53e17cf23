=====================================================
r24: the reserved met4 rule over the whole outline
=====================================================

The rule reserves one met4 track in four, across the whole outline, for the
chip's feedthroughs. Run r24 builds r22's design again and runs the rule
check that counts it so: a track counts once when any met4 enters its
keep-out anywhere over the die's height, the macros' own met4 (their LEF's
met4 obstructions and pins) included (``rules/reserved_tracks.tcl``, review
row R61).

How the run was made
====================

The machine's checkout of commit 3010716 (Release 1.3's flow, commit
79b3533, with later docs and records), laid anew, with an empty build
folder: ``make views``, eight threads. While it ran the checkout moved on
to the rule check of commit 1db337c and a docs commit, neither a stage
input. Then ``make signoff`` with no variables, eight threads, with the two
``signoff/pending`` rows (``rules``, ``sbd:faults:reserved_track_wire``) in
place. The integration figures read a
copy of the final database. The run was made on 2026-12-23 and 2026-12-24.

The build is r22's: the LEF, the three Liberty models, the netlist and both
SDCs have r22's checksums (README, Release 1.3); the GDS and SPEF differ,
as they carry dates. Sign-off's ``record`` passed 21 of 21 figures against
r22's record: setup +0.472 ns, hold +0.058 ns, 94.281 mW, 3,826,115 um of
wire, die 4,711,833 um2.

Rule check
==========

``scripts/check_rules.sh build/flow/final.odb`` (own check ``rules``):

.. code-block:: text

     free tracks 0 to 29, x 0.46 to 107.18 um
     free tracks 143 to 194, x 526.70 to 714.38 um
     free tracks 308 to 359, x 1133.90 to 1321.58 um
     free tracks 473 to 720, x 1741.10 to 2650.06 um
   rule reserved_met4     339 violations  tracks not free over the full
        height, of 721: 339 under macro met4, 0 more under the block's own
        met4 (1458 macro and 56214 block met4 shapes, 18 of the block's
        entering a keep-out); 382 free in 4 ranges
   rule padding             0 violations
   rule clock_layers        0 violations  of 724 trunk nets, 724 routed

The 18 shapes of the block that enter a keep-out are met4 supply wires
(12 ``VDD``, 6 ``VSS``) over the macro columns, on tracks that the macros
already close. The free ranges are those of the integration notes. The
rule is missed on 339 tracks; the SRAM's LEF has met4 over its whole
outline, so no placement of these macros meets it.

Fault runs
==========

``scripts/check_rules_fault.sh`` plants each fault in a copy of the final
database and requires its rule's count to rise by exactly one, with the
fault named in the check's report:

.. code-block:: text

   reserved_met4: 339 on the design, 340 with the planted reserved_wire
     planted_reserved_wire wire at (1740.950 110.730) (1741.250 131.030), track 473
   clock_layers: 0 on the design, 1 with the planted clock_detour

The fault script was also run once with the wire planted half a pitch off
its track, between two reserved tracks, on r24's ``4_rules.odb``: the count
stayed at 339 and the script failed ("the rule check missed the planted
reserved_wire").

Sign-off
========

``signoff run`` ended in SIGNOFF OPEN: 31 items passed, ``faults`` open,
``frozen`` and ``levels`` not applicable. The open item is the
``[[fault]]`` ``reserved_track_wire``, which needs the check to pass on
the design before the planted wire: "the command fails without the fault".
It stands in ``signoff/pending`` beside the ``rules`` row. The project's
own checks: 18 passed and ``rules`` open; ``scripts/signoff.sh`` ended with
"18 passed, 2 open, 0 failed", the second open line being the command's
verdict. No release run (``--release``) was made: under it nothing may be
open.
