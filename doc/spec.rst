===========================================
sbd: soft-decision BCH Chase front end
===========================================

The block takes codewords that the NAND controller could not decode from a hard
read and turns five further reads of each into 32 candidate error-locator
polynomials by the Chase method. A Chien search downstream of the block picks
the locator that corrects the codeword. One instance serves all four NAND
channels, one codeword at a time on its read port.

The level is ``sbd``, a flat block on sky130hd with six
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and about 37,000 standard cells,
clocked at 75 MHz. Ports, beat layouts and registers are in
:doc:`interface`; this document covers the function, the units, the memories,
clocking and the floorplan.

Code
====

The code is the shortened binary BCH code with n = 8,528, k = 8,192 and t = 24
over GF(2^14). The field is built on the primitive polynomial
x^14 + x^10 + x^6 + x + 1, and alpha is the root of that polynomial (the
element ``0x0002``). A field element is a 14-bit vector whose bit i is the
coefficient of alpha^i. The generator polynomial is the product of the minimal
polynomials of alpha^1, alpha^3, ..., alpha^47, which gives 336 parity bits.

Cell positions and degrees
--------------------------

A codeword has 8,528 cells at positions 0 to 8,527. Position p carries the
coefficient of x^(8527-p), so position 0 is the highest degree. The encoder
is systematic with the data in the high degrees, so the 8,192 data bits come
first in position order and the 336 parity bits last. Beat b of a pass carries
positions 32b to 32b+31, with position 32b+j on bit j. The last beat (b = 266)
uses bits 15:0; bits 31:16 of that beat are ignored on input and sent as zero
on output.

Region index and hard decision
------------------------------

Each cell is read five times, at passes 0 to 4 in ascending order of read
reference. A read gives 1 when the cell conducts. The region index of a cell is
the number of its five reads that gave 0, so it lies between 0 and 5. This
definition holds whether or not the reads of a cell are monotone.

The hard decision is 1 for region 0, 1 or 2 and 0 for region 3, 4 or 5. For
monotone reads this equals the read at the middle reference (pass 2). For
non-monotone reads the two can differ, for example reads (0,0,1,0,1) give
region 3 and a hard decision of 0, and we always use the region index.

The reliability class of a cell follows from its region:

=========== ============ ===================
Region      Class        Meaning
=========== ============ ===================
2 or 3      0            least reliable
1 or 4      1
0 or 5      2            most reliable
=========== ============ ===================

Least-reliable list
-------------------

The list holds the five cells with the lowest class. Between cells of one class
the lower position comes first. The list is therefore a pure function of the
codeword's region indices, and its order (list index 0 to 4) is fixed by the
key (class, position).

Syndromes
---------

The hard decision h_p of every cell gives the received polynomial
r(x) = sum of h_p x^(8527-p). Rank computes the 24 odd syndromes
S_j = r(alpha^j) for j = 1, 3, ..., 47. A syndrome vector is 336 bits, S_j in
bits 14(j-1)/2 + 13 down to 14(j-1)/2, so S_1 is in bits 13:0 and S_47 in
bits 335:322. Even syndromes are not sent between units. The BM datapath forms
them when it loads a pattern, with S_2k = S_k^2, so that S_2 = S_1^2,
S_4 = S_1^4, S_6 = S_3^2 and so on. Each even syndrome is therefore a fixed
linear map of one odd syndrome.

Rank evaluates the syndromes by Horner's rule, eight cells a cycle in
ascending position, that is, descending degree:

  S_j <- S_j * alpha^(8j) + sum over k = 0..7 of h(8m+k) * alpha^(j(7-k))

where m is the group of eight cells. The last group (positions 8,520 to
8,527) ends the evaluation, so 1,066 groups are needed.

Contribution of a listed cell
-----------------------------

Flipping the hard decision of the cell at position p adds
alpha^(j(8527-p)) to each odd syndrome S_j. This 336-bit vector is the cell's
contribution, laid out as a syndrome vector.

Test patterns
-------------

A test pattern is a 5-bit vector g. Bit i set means that listed cell i is
flipped. The patterns are walked in Gray order: step k (0 to 31) uses
g_k = k xor (k >> 1). Step 0 is the hard decision itself. From step k-1 to
step k exactly one bit flips, bit i where i is the number of trailing zeros
of k, and the syndromes are updated by adding the contribution of listed cell
i. Listed cell i is first needed at step 2^i.

Locator
-------

The Berlekamp-Massey datapath runs the simplified inverse-free algorithm for
binary codes on the odd syndromes of each pattern, with the even syndromes
formed as above. All arithmetic is in GF(2^14), sigma has coefficients
sigma_0 to sigma_24, lambda has lambda_0 to lambda_23, and every result is cut
to those widths. k is a signed integer.

.. code-block:: text

   sigma(x) = 1, lambda(x) = 1, gamma = 1, k = 0
   for r = 0 .. 23:
       delta = sum over i = 0..24 of sigma_i * S_(2r+1-i)     (S_m = 0 for m < 1)
       sigma'(x) = gamma * sigma(x) + delta * x * lambda(x)
       if delta != 0 and k >= 0:
           lambda(x) = x * sigma(x)       (the sigma before this update)
           gamma = delta
           k = -k - 1
       else:
           lambda(x) = x^2 * lambda(x)
           k = k + 1
       sigma(x) = sigma'(x)

The locator of the pattern is the final sigma. Its degree is the index of its
highest non-zero coefficient. With at most 24 errors the locator has exactly one
root alpha^(-(8527-p)) for each wrong position p, and its degree equals the
number of errors. With more errors the result is whatever the algorithm gives,
and it is still specified bit for bit by the listing above.

The Chien search corrects a codeword with pattern g and locator sigma by
flipping the listed cells that g names and then the positions of the roots of
sigma. The header of each locator stream carries the list for this purpose.

Units and pipeline
==================

=================== ================= ===============================================
Module              Clock             Job
=================== ================= ===============================================
``sbd_fill``        ``clk`` (input
                    stage), fill gate accumulates region indices into a slot
``sbd_slots``       ``clk``           slot states, macros and their port multiplexers
``sbd_rank``        rank gate         syndromes and least-reliable list of a slot
``sbd_contrib``     chase gate        contributions of the five listed cells
``sbd_pattern``     chase gate        Gray walk, one syndrome update per pattern
``sbd_bm``          chase gate        inverse-free BM with ``BM_MULTS`` multipliers
``sbd_loc_out``     locator gate      header and locators on the 64-bit port
``sbd_hd_out``      hard-decision     hard decision of the chase slot on the
                    gate              32-bit port
``sbd_regs``        ``hclk``, regs    AHB-Lite slave, status, counters, crossings
                    gate
``sbd_clock_reset`` ``clk``, ``hclk`` root clock gates, reset synchronizers, test
                                      bypass
=================== ================= ===============================================

SRAMs, clock gates and synchronizers are reached only through ``sbd_sram``,
``sbd_clock_gate`` and ``sbd_sync``. The GF multiplier is ``sbd_gf_mult``.

Slots
-----

A slot is a pair of macros and holds one codeword. Its state moves FREE, FILL,
RANK, READY, CHASE and back to FREE:

======= ====================================================================
State   Meaning
======= ====================================================================
FREE    holds nothing
FILL    fill is writing the codeword's five passes
RANK    waiting for rank, or being ranked
READY   ranked, results in the hand-off register
CHASE   the chase stage is sending its locators and hard decision
======= ====================================================================

A slot leaves FILL only when fill has written back the last beat of pass 4,
a few cycles after ``in_last``, because fill's write-back is paced in cycles
and not by later beats. A framing error returns the slot from FILL to FREE.
Rank and chase take slots in the order in which their fills completed. Rank
starts on a slot in RANK when it is idle, and when it has finished it waits
for the hand-off register to be empty, copies its results there and moves the
slot to READY. The chase stage takes the hand-off register when it is idle and
moves that slot to CHASE. The slot is freed when both its locator stream and
its hard-decision stream have been accepted. Neither stream waits for the
other, so a Chien search that drains them in either order cannot stall the
block. When no slot is FREE at the first beat of a codeword, fill holds that
beat and ``in_ready`` falls. After a framing error fill also pauses for up to
8 cycles, until the dropped codeword's last writes have finished. These are
the only back-pressure on the controller.

At the full input rate the three slots are in fill, rank and chase at once.
Each stage must finish inside 2,700 cycles: fill takes 2,670 cycles
(5 x 267 beats, one beat per two cycles), rank 1,066 cycles plus a few of
pipeline, and chase 32 patterns of C cycles each plus start-up (see below).

Codeword tags
-------------

The controller gives each codeword an 8-bit tag on ``in_tag``, held for the
whole codeword like ``in_chan``. Fill takes the tag and the channel from beat 0
of pass 0, the slot keeps them, and both come back with the codeword: the tag
in bits 7:0 of the locator header and on ``hd_tag`` for every hard-decision
beat. The block neither counts nor checks tags. A codeword dropped by a
framing error uses up nothing, and its tag is simply never returned, so the
controller matches results to requests by tag alone and may choose any tag
values it likes.

Fill
----

Fill checks the framing of every beat, sorts each beat's 32 reads into the
slot's counts, and writes them back by read-modify-write. The read port's
input stage is a two-entry skid buffer whose ``in_ready`` comes from a
register. Fill takes at most one beat every two cycles from it.

Fill is either hunting for a codeword or inside one, expecting pass p and beat
b. While hunting, a beat with ``in_first`` high, ``in_last`` low and
``in_pass`` of 0 starts a codeword (once a slot is FREE), and any other beat is
dropped. Dropped beats are also taken at most one every two cycles. Inside a
codeword the expected beat has ``in_pass`` equal to p, ``in_first`` high only
at b = 0 and ``in_last`` high only at b = 266. Any other beat is a framing
error: the codeword is dropped, its slot is freed, the framing-error counter
counts it, and fill goes back to hunting with that same beat still at the head
of the buffer. A beat that carries ``in_first`` with ``in_pass`` of 0 therefore
starts the next codeword even when it also ended the previous one. For
example, a controller that gives up on a codeword after its pass 2 sends the
next codeword's beat 0 where pass 3 is due. Fill counts the first codeword as
a framing error and starts the second on that same beat. ``in_chan`` and
``in_tag`` are taken from the first beat of pass 0. Fill hunts after a core
reset as well.

Memories
--------

A slot's two macros (macro 0 and macro 1) give 1,024 words of 32 bits. The
codeword's state is three bit planes of 267 words. Word w = 267q + b holds
plane q of beat b. It is stored in macro (w mod 2) at address floor(w / 2),
so each beat's three words are spread over both macros and each macro holds at
most 401 words.

During passes 0 to 3, the planes hold the running count of zero reads, plane
q being bit q of the count. Pass 0 writes without reading. Pass 4 writes the
final form that the readers want:

======= ===================================
Plane   Content after pass 4
======= ===================================
0       hard decision
1       reliability class, bit 0
2       reliability class, bit 1
======= ===================================

Fill reads a beat's three words on port 1 and writes them back on port 0 a
fixed number of cycles later, so a beat needs three reads and three writes in
its two cycles across the two macros, and a word is never read and written in
the same cycle. Rank reads all three planes on port 1. The hard-decision
stream reads plane 0 on port 0 of the chase slot, which fill no longer uses.
Each macro serves one unit at a time, chosen by its slot's state.

The macros give read data after the falling edge of the clock. Read data of
both ports is registered at once, on the next rising edge, in capture
registers placed at the macro's pins, inside ``sbd_sram``. A read address
presented in cycle c therefore gives data to logic in cycle c + 2.

Rank
----

Rank streams its slot eight cells a cycle, 1,066 cycles, and runs the Horner
step above each cycle. The same cycle it merges the eight candidate cells into
the sorted list of five, which starts each slot with five empty entries that
any cell displaces: an incoming cell enters the list when its class is
lower than that of an entry, and a cell of equal class never displaces an
entry, which always has a lower position. Positions 8,528 to 8,543 are not
cells and never enter the list or the syndromes. The list update is one cycle
with no pipeline, so the list is correct for the next group.

Contribution and pattern
------------------------

When the chase stage takes the hand-off register, the pattern unit loads the
hard-decision syndromes, and the contribution unit starts forming the
contributions of the five listed cells. The pattern unit starts step 0 at
once, and before step k it waits until the contribution it needs is ready.
Each pattern's syndrome update is one cycle into the BM datapath.

Berlekamp-Massey schedule
-------------------------

The datapath has ``BM_MULTS`` general multipliers (24, legal 24 to 34). An
iteration r needs three groups of products: the discrepancy (sigma_i times a
syndrome), gamma times sigma, and delta times lambda. Products whose operand
is zero by structure are skipped. Starting from sigma = lambda = 1, the
coefficients that can be non-zero before iteration r are sigma_0 to
sigma_min(2r-1, 24) and lambda_1 to lambda_min(2r, 23), with sigma_0 and
lambda_0 alone at r = 0. Lambda_0 is zero from r = 1 on, because both lambda
updates multiply by x. A discrepancy term needs S_(2r+1-i) with 2r+1-i >= 1.

The schedule is fixed and derived from ``BM_MULTS`` (M):

1. The discrepancy products take ceil(n_delta / M) cycles. The slots left over
   in those cycles carry gamma times sigma products.
2. The remaining gamma times sigma products and all delta times lambda
   products follow, at least one cycle, because delta is registered first.

A pattern takes one load cycle, in which the even syndromes are formed, plus
the iterations:

========= ===================================== ====== ===================
M         cycles per iteration r = 0..23        C      32 patterns
========= ===================================== ====== ===================
24        2 (r <= 8), 3 (9..12), 4 (13..23)     75     2,400
25, 26    2 (r <= 8), 3 (9..23)                 64     2,048
27 to 29  2 (r <= 9), 3 (10..23)                63     2,016
30 to 32  2 (r <= 10), 3 (11..23)               62     1,984
33, 34    2 (r <= 11), 3 (12..23)               61     1,952
========= ===================================== ====== ===================

C is the cycles per pattern with the syndrome update included. While
``loc_ready`` stays high, a codeword's locator records leave the port C cycles
apart. The budget is C <= 82, so that 32 patterns plus start-up and drain stay
under 2,700 cycles. The syndromes sit in a register that shifts by two each
iteration, so each multiplier chooses among at most four operand pairs. Each
BM cycle is register, operand multiplexer, GF multiply, XOR tree, register.

The model in ``model/`` derives this table from the same rules and the bench
runs at 24, 26 and 34 multipliers.

Outputs
-------

The locator stream of a codeword is a two-beat header followed by the 32
locators in Gray order, six beats each. The hard-decision stream is 267 beats.
Both start when the slot enters CHASE, within 5 cycles of each other, the
locator header first, and run independently.

Clocks, resets and modes
========================

========== =========== ======================== ============= ===========
Mode       ``clk``     ``hclk``                 ``test_mode`` ``scan_en``
========== =========== ======================== ============= ===========
``func``   13.333 ns   20 ns, asynchronous      0             0
``shift``  40 ns       40 ns, same source       1             1
========== =========== ======================== ============= ===========

Each domain has an asynchronous-assert, synchronous-deassert reset through
``sbd_sync``. In test mode the synchronizers are bypassed, so ``rst_n`` and
``hresetn`` reach the flops directly. What a reset of one domain alone does
is described in :doc:`interface`.

The AHB slave's front end is the one group of flops that ``hresetn`` reaches
directly in function mode too. These are the ``front_*`` registers of
``sbd_regs`` (address-phase capture, a held-transfer flag, ``ahb_hreadyout``
and ``ahb_hresp``) and the synchronizer that shows the core's reset and
acknowledge to the ``hclk`` side. AHB-Lite releases ``hresetn`` synchronously
to ``hclk`` and lets a master start a transfer at the first edge after the
release, one edge before the synchronized reset of the rest of the slave is
released. The front end takes that transfer and holds it with wait states,
and the slave serves it in the first cycle after its own release. The
release of ``hresetn`` at these flops is a synchronous timing path from the
pin, not a crossing.

The handshake between the two domains carries the register index, the clear
bits and the read data in registers without reset. Each is written only while
the other side's synchronized flag is low, and a reset of either side blocks
the next request until the other side's flag has fallen. Simulation-only
assertions in ``sbd_regs`` check both rules.

Clock gating
------------

Every unit hangs from a root clock gate, and so does each slot's pair of
macros. The root gates sit together where the clock enters the core, and a
path crosses at most one fine-grained gate below them. Synthesis adds the
fine-grained gates as ``sky130_fd_sc_hd__sdlclkp`` with SCE tied low, and the
scan step connects every SCE to ``scan_en``.

====================== =================================================
Root gate              Open while
====================== =================================================
fill                   the input buffer holds a beat, or fill is busy
rank                   a slot waits for rank, or rank is busy
chase                  a slot is in CHASE, or rank's results wait in or
                       are entering the hand-off register
locator out            as chase, or a locator beat is pending
hard-decision out      as chase, or a hard-decision beat is pending
regs (core side)       a register request is synchronized, a handshake
                       is open, or a counter event is pending
slot s macros          slot s is in FILL, RANK or CHASE
====================== =================================================

Between passes the block waits tens of microseconds on the NAND sense. With
every root gate closed only the clock root, the slot controller, the input
stage and the core-side request synchronizer of ``sbd_regs`` stay clocked.

In the ``hclk`` domain the synchronizers, ``ahb_hreadyout`` and a busy flag
stay on the free clock. The rest is gated on an address phase (``ahb_hsel``
with a transfer), a transfer held by the front end, a pending data phase,
``ahb_hreadyout`` low or a handshake in progress, so a write's data phase and
a waited read always get their edges.

Scan
----

Full scan has eight chains balanced to one flop, stitched by placement after
global placement. A chain that passes from one clock's tree to the other gets
a ``sky130_fd_sc_hd__dlxtn`` lockup latch. No chain ends on a synchronizer's
first stage. The scan ports are declared in the RTL, with ``scan_out`` tied
low until stitching.

Size
====

Trial synthesis (run r01 in ``runs/``) gave 61,059 cells at 26 multipliers and
59,674 at 24, with 0.41 to 0.42 mm2 of cell area. The planned 37,000 cells is
not reached at any legal setting, so ``BM_MULTS`` is 24, the nearest, and the
planned size is corrected to about 60,000 cells. The count is high because the
multipliers' XOR trees are mapped for delay into NAND gates, about four cells
to an XOR. The cell area matches the plan.

Synthesis keeps XOR2 and XNOR2 cells in every module (``SYNTH_XOR_MODULES``
is ``*``, the default from Release 1.3): 48,053 cells. The mapping is chosen
on its own figures against XOR2 cells in the 25 GF multipliers only (54,890
cells, Release 1.2, run r21): at the same outline it has 6,837 fewer cells,
11% less placed wire, half the routability inflation and 0.44 ns more placed
slack, and signed off it draws less power at full load and when idle
(``runs/outline_1_3.rst`` and the README's Release 1.3 table, run r22
against r21). Keeping none gives 59,790 cells and placed slack -0.311 ns
(run r09; review row R27). Utilization does not choose the mapping: the
outline follows the netlist (`Floorplan`_).

Floorplan
=========

Utilization is taken as ``initialize_floorplan`` takes it: standard cells and
the six macros over the core area, with the netlist as it enters placement
(scan flops and clock gates in, taps and fill out). With 2.125 mm2 of cells and
macros at 46% the core is 4.62 mm2, which at 3:2 and rounded to whole sites
and rows gives 2,632.58 by 1,754.40 um (46.01%) inside a die of 2,652.82 by
1,776.16 um (run r22, ``runs/outline_1_3.rst``). The outline frozen with the
RTL, 2,658.34 by 1,773.44 um, was sized for the first netlist and served
Releases 1.0 to 1.2.

Data flows west to east. The six macros are turned R90 and stand in three
columns of two on the west side, one slot to a column, with a 99.01 um strip
west of them, a 190.66 um channel between columns, 143.78 um between the two
rows, 115.07 um below them and 129.35 um above. Each of these widths is set
from its own global-route usage (``runs/outline_1_3.rst``). The macros block
met1 to met4, so every net that crosses a column runs through the row gap,
a channel or an edge. Each column's x keeps every met4 pin stub off the
reserved tracks and both pin edges 1.27 um from routing-cell boundaries, and
each macro's y origin is 0.15 um (mod 0.68) above the die origin. The fill
logic sits in the row gap. Rank, contribution, pattern, BM and the output
stages fill the east region, 902.63 um wide. The read port is on the west
edge, both output ports on the east, the AHB-Lite port on the south under the
east region, ``clk`` and ``rst_n`` at the middle of the south edge and the
scan ports on the north.

The clock estimate from the floorplan (``scripts/clock_estimate.tcl``) puts the
farthest sink 3.1 mm from the clock pin. With repeated trunk buffers every
1,000 um on met3 and met4 at the slow corner, the insertion delay is about
3.9 ns at the sinks, against the limit of 4.0 ns. This figure is an estimate
from the floorplan, before any tree is built.

Clock tree
==========

The tree is built by ``flow/cts.tcl`` in four levels. One ``clkbuf_16`` at each
clock pin drives that clock's root gates, which stand in a row beside the pin,
and a second ``clkbuf_16`` for the registers and fine-grained gates that hang
from the free clock. Each root gate drives one ``clkbuf_16`` trunk buffer
beside it. The tree builder then builds a tree for each trunk and for each
fine-grained gate's clock on its own, with the root gates and trunk buffers
held in place, because left free it moves each driver to the middle of its
loads and took the root gates up to 2.3 mm from the pin.

Built that way, the builder balances nothing between nets, so the stage
balances them itself. Sinks are grouped under their fine-grained gate or
register tree, and each group gets ``clkdlybuf4s`` delay cells until the middle
of its latencies meets the latest group's. Below a fine-grained gate the delay
cells follow the gate, so that every net from the pin to a gate's clock input
is a clock buffer net for the layer rule. On the placed design (run r08) the
core clock's 7,296 sinks lie between 3.88 and 4.60 ns at the slow corner, with
135 delay cells, and the ``hclk`` sinks between 2.16 and 2.33 ns.

Power grid
==========

The grid has met1 rails, met4 straps and met5 straps. Met5 carries power only
and is the block's pin layer. Every fourth met4 track from the west edge
(x = 0.46 + 3.68 j um) is reserved for the chip's feedthroughs, so the met4
straps sit between reserved tracks and routing obstructions keep the router
off those tracks outside the macros. The SRAMs' own met4 covers their
outlines, so the tracks that cross the macro columns are closed there and
the rule is not met on them (see :doc:`integration`, Routing over the
block).
