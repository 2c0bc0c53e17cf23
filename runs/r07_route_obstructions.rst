=================================================================
r07: detailed routing held by the reserved tracks at macro pins
=================================================================

The flow of commit b48ab9e from synthesis, eight threads (``make grt`` and
``make route``). Against r06 the macros' top edges stand 0.8 um above a
multiple of 6.9 um instead of 1.1 um, and the decap step keeps a site clear
beside tie cells.

Figures
=======

.. code-block:: text

   detailed placement   worst setup +0.233 ns, hold -0.234 ns (clock estimate)
   clock tree           worst setup -0.602 ns (scan_in[0] to an SCD pin, flow only), hold +0.018 ns
   global route         zero overflow after 40 extra iterations (75 in r06), 611 s
   after repair         worst setup -2.256 ns, hold -0.079 ns, 60% with decap

The first global-route stage stopped in ``check_placement`` with 23 padding
misses. They were the ``conb_1`` tie cells, which the stage pads for the
kit's npc.2 rule but the decap step did not treat as padded, so decap cells
abutted them. The decap step now keeps a site clear beside them too.

Detailed route
==============

.. code-block:: text

   iteration  0      41,846
   iteration  3       3,466
   iteration  4       1,017
   iteration  9         561
   iteration 27         503

The run was stopped at iteration 27. The reports the router now writes every
five iterations show what holds it (iteration 25):

.. code-block:: text

   Short          with a reserved-track obstruction   248
   Metal Spacing  with a reserved-track obstruction   210
   Metal Spacing  net to macro met3 obstruction        79
   Short          net to net                             5

   Short   srcs: obstruction  net:u_slots/g_slot[1].g_macro[0].u_sram/dout1[21]
           bbox = (567.0300, 1104.8000) - (567.0950, 1104.8250) on Layer met4

Every one of the first kind sits at a macro edge, where a met4 signal pin of
the macro lies in a reserved track's keep-out. The plan reaches such pins
from met3 inside the macro outline, but the macro's met3 obstruction starts
0.62 um from its edge, and a via3 needs 0.33 um of met4 inside the pin and
0.3 um of met3 spacing from that obstruction. There is no room for it, and
the 79 met3 spacing markers at y = 171.18 to 171.38 um (0.42 to 0.62 um above
the bottom row's edge) are the router's attempts. The router can only come
in on met4, which the track's obstruction forbids, so it never converges.
The floorplan places each column at the offset with the fewest such pins,
and that is still 27 pins a macro.

Fix (run r08): where a pin lies in a track's keep-out at a macro edge, the
track's obstruction ends one row (2.72 um) short of the edge. Those access
wires then lie on the reserved track just outside the macro, and the rule
check counts them. Every such track passes over a macro column, whose own
met4 already closes it to feedthroughs over the full height.

With the rows moved, the count held at about 500, near r06's 550.
