==============
sbd interface
==============

The block has three streaming ports on the core clock ``clk``, an AHB-Lite
slave on the fabric clock ``hclk``, and scan. Every streaming port is
valid/ready: a beat is transferred in a cycle where both valid and ready are
high at the rising edge of ``clk``. Bit and position order are defined in
:doc:`spec`.

Ports
=====

================== ===== ===== ======= ===========================================
Port               Dir   Width Clock   Description
================== ===== ===== ======= ===========================================
``clk``            in    1             core clock, 75 MHz
``rst_n``          in    1             core reset, active low, asynchronous assert
``in_valid``       in    1     clk     read beat valid
``in_ready``       out   1     clk     read beat accepted when high
``in_data``        in    32    clk     reads of 32 cells, bit j = position 32b+j
``in_first``       in    1     clk     first beat of a pass
``in_last``        in    1     clk     last beat of a pass (beat 266)
``in_pass``        in    3     clk     pass number, 0 to 4
``in_chan``        in    2     clk     NAND channel, held for the codeword
``in_tag``         in    8     clk     request tag, held for the codeword
``loc_valid``      out   1     clk     locator beat valid
``loc_ready``      in    1     clk     locator beat accepted when high
``loc_data``       out   64    clk     header or locator beat
``loc_first``      out   1     clk     first header beat of a codeword
``loc_last``       out   1     clk     last beat of a codeword's locators
``hd_valid``       out   1     clk     hard-decision beat valid
``hd_ready``       in    1     clk     hard-decision beat accepted when high
``hd_data``        out   32    clk     hard decisions, bit j = position 32b+j
``hd_first``       out   1     clk     beat 0 of a codeword
``hd_last``        out   1     clk     beat 266 of a codeword
``hd_chan``        out   2     clk     channel of the codeword
``hd_tag``         out   8     clk     tag of the codeword
``hclk``           in    1             AHB-Lite clock, 50 MHz
``hresetn``        in    1             AHB-Lite reset, active low
``ahb_hsel``       in    1     hclk    slave select
``ahb_haddr``      in    12    hclk    byte address
``ahb_htrans``     in    2     hclk    transfer type
``ahb_hwrite``     in    1     hclk    write when high
``ahb_hsize``      in    3     hclk    transfer size, only word (2) is legal
``ahb_hwdata``     in    32    hclk    write data
``ahb_hready``     in    1     hclk    bus ready
``ahb_hreadyout``  out   1     hclk    slave ready
``ahb_hresp``      out   1     hclk    0 OKAY, 1 ERROR
``ahb_hrdata``     out   32    hclk    read data
``test_mode``      in    1             0 in function, 1 in scan test
``scan_en``        in    1             scan shift enable
``scan_in``        in    8             scan chain inputs
``scan_out``       out   8             scan chain outputs
================== ===== ===== ======= ===========================================

All outputs except ``scan_out`` come straight from registers. ``in_ready``
is a register, and the data and valid outputs of both output ports are
registers whose load enables take ``loc_ready`` and ``hd_ready`` directly, so
no beat is lost or repeated under back-pressure. While valid is low, the
port's other outputs carry no beat and may change. Inputs are
captured in registers at the pins.

Read port
=========

A codeword is five passes in order, pass 0 to pass 4, of 267 beats each.
``in_first`` marks beat 0 of each pass and ``in_last`` beat 266, and
``in_pass`` gives the pass number on every beat. ``in_chan`` and ``in_tag``
are held for the whole codeword and taken from beat 0 of pass 0. Passes of
different codewords never interleave. The port accepts at most one beat every
two cycles on average, and ``in_ready`` falls when the two-entry input buffer
is full: when no slot is free for the next codeword, and for up to 8 cycles
after a framing error, until the dropped codeword's last writes have
finished.

The tag is the controller's own reference to its request. The block does not
check or change it and returns it in the locator header and on ``hd_tag``, so
the controller may reuse a tag once both streams of its codeword have been
accepted.

A beat that breaks the framing is a framing error. The cases are:

* ``in_first`` high on a beat other than beat 0, or low on beat 0,
* ``in_last`` high before beat 266 (early) or low on beat 266 (late),
* ``in_pass`` different from the pass expected.

The codeword is dropped and counted in ``FRAME_ERR``, and the block hunts for
the next beat with ``in_first`` high, ``in_last`` low and ``in_pass`` of 0.
The beat that showed the error is examined again while hunting, so if it
carries ``in_first`` with pass 0 it starts the next codeword. For example, when
the controller abandons codeword A after its pass 2 and sends beat 0 of
codeword B, that beat is a framing error of A (pass 0 where pass 3 is due) and
the first beat of B. A is counted in ``FRAME_ERR``, and B comes out whole with
its own tag. No output of a dropped codeword is sent, and its tag is never
returned.

Locator port
============

Each codeword gives 194 beats: a two-beat header, then 32 locators of six
beats each in Gray order. ``loc_first`` is high on header beat 0, ``loc_last``
on the sixth beat of the last locator. The beats of a record are sent low
bits first: record bits 63:0 in its first beat, 127:64 in the second, and so
on.

Header record, 128 bits:

=========== ======= ================================================
Bits        Width   Field
=========== ======= ================================================
7:0         8       ``in_tag`` of the codeword
9:8         2       channel
15:10       6       zero
16+14i+13   14      position of listed cell i (i = 0..4),
: 16+14i            bits 29:16, 43:30, 57:44, 71:58, 85:72
127:86      42      zero
=========== ======= ================================================

Locator record, 384 bits:

=========== ======= ================================================
Bits        Width   Field
=========== ======= ================================================
4:0         5       test pattern g (bit i: listed cell i flipped)
7:5         3       zero
12:8        5       degree of the locator
15:13       3       zero
16+14i+13   14      sigma_i, i = 0..24 (bits 29:16 to 365:352)
: 16+14i
383:366     18      zero
=========== ======= ================================================

Hard-decision port
==================

Each codeword gives 267 beats. Beat b carries the hard decisions of positions
32b to 32b+31, bit j for position 32b+j; bits 31:16 of beat 266 are zero.
``hd_first`` is high on beat 0, ``hd_last`` on beat 266, and ``hd_chan`` and
``hd_tag`` hold the codeword's channel and tag on every beat.

Order of the two streams
------------------------

Codewords come out on both ports in the order in which their fills completed.
The two streams of one codeword start within 5 cycles of each other, the
locator header first, and do not wait for each other: either may be held off
for as long as the receiver likes without stalling the other. The next
codeword starts on both ports only once both streams of the previous one have
been accepted.

Registers
=========

The slave decodes ``ahb_haddr[11:0]``. Every register is 32 bits and only word
transfers are legal. A transfer to an address not in the table, or with
``ahb_hsize`` other than 2, gets a two-cycle ERROR response and has no other
effect. Writes to read-only registers are ignored with OKAY.

======= =========== ====== ======== ===========================================
Offset  Name        Access Domain   Description
======= =========== ====== ======== ===========================================
0x000   ID          RO     hclk     0x5342_4401
0x004   STATUS      RO     hclk     bit 0 CORE_RESET: the core domain is in
                                    reset; other bits zero
0x008   SCRATCH     RW     hclk     free for software, reset 0
0x010   SLOTS       RO     core     bits 3s+2:3s, state of slot s (0 FREE,
                                    1 FILL, 2 RANK, 3 READY, 4 CHASE);
                                    other bits zero
0x014   CW_IN       RO     core     bits 15:0, codewords whose fill completed
0x018   CW_OUT      RO     core     bits 15:0, codewords whose two streams
                                    were accepted
0x01C   FRAME_ERR   RO     core     bits 15:0, codewords dropped by framing
                                    errors
0x020   CLEAR       WO     core     write 1 to bit 0, 1 or 2 to clear
                                    CW_IN, CW_OUT or FRAME_ERR; reads 0
======= =========== ====== ======== ===========================================

The counters wrap at 65,536.

Registers in the ``hclk`` domain answer with no wait state. A core-side
register crosses by a four-phase request and acknowledge handshake: the slave
holds ``ahb_hreadyout`` low, raises a request with the address and write data
held stable, and completes when the synchronized acknowledge returns. A read
returns the register's value at the core cycle in which the request was taken.
At the rated clocks a core-side access takes 5 or 6 wait states, up to 10 when
it closely follows another core-side access, and up to 12 as the first after
an ``hclk`` reset.

The handshake's register index, clear bits and read data are registers
without reset. Each is loaded only while the other side's flag is low: the
index and clear bits when the core's synchronized request and acknowledge
have both fallen, and the read data while the ``hclk`` side's synchronized
acknowledge is low. A reset of either side therefore blocks the next request
until the other side's flag is idle, and no value changes while the other
side uses it.

An access whose address phase is sampled at the first ``hclk`` edge after
``hresetn`` rises is taken, with up to 2 wait states added to its usual
response. The slave's front end (address-phase capture, ``ahb_hreadyout`` and
``ahb_hresp``) is reset by ``hresetn`` directly and holds such a transfer with
``ahb_hreadyout`` low until the rest of the slave leaves reset on the second
edge. A register of the ``hclk`` domain then answers at once, so it completes
after exactly 2 wait states when taken on the first edge and after 1 when
taken on the second. An illegal transfer gets its two-cycle ERROR response
after those wait states. A core-side register adds its handshake, which after
an ``hclk`` reset first waits four ``hclk`` cycles for a stale acknowledge to
clear, so such an access takes up to 12 wait states.

Where requests meet
-------------------

* A counter read while it counts returns the value at the cycle in which the
  request was taken, which includes every event before that cycle and none
  after it.
* A clear in the same core cycle as an event of that counter wins: the
  counter reads 0 afterwards and the event is not counted.
* A core-side access while the core is in reset completes with OKAY and no
  wait state: a read returns 0 and a write is dropped. An
  access already waiting when the core reset asserts completes the same way.
* A core-side access while another is still closing its handshake waits until
  the acknowledge of the first has fallen.
* A transfer in the first or second cycle after ``hresetn`` rises waits for the
  slave to leave reset, as described above, and is then served like any other.
* The slave sees the core's reset through a two-stage synchronizer on ``hclk``,
  so its view lags ``rst_n`` by about two ``hclk`` cycles. A core-side access
  sampled that close to an edge of the core's reset may either complete at
  once, as in reset, or go through the handshake.

Resets
======

=================== ==========================================================
Reset               Effect
=================== ==========================================================
``rst_n`` alone     Drops every codeword in flight, frees the slots and
                    clears the counters. ``in_ready``,
                    ``loc_valid`` and ``hd_valid`` are low while the reset is
                    asserted and until its synchronized release. After the
                    release fill hunts for beat 0 of pass 0. The AHB side sees
                    CORE_RESET set, and core-side accesses complete as above.
``hresetn`` alone   Decoding goes on and the counters keep their values. The
                    slave holds ``ahb_hreadyout`` high, ``ahb_hresp`` low,
                    takes no transfer while the reset is asserted, and clears
                    SCRATCH. A handshake in progress is abandoned. A CLEAR
                    that it carried may or may not take effect. The core
                    side lets its acknowledge fall, and the next core-side
                    access waits for that. An access whose address phase is
                    sampled at the first ``hclk`` edge after ``hresetn``
                    rises is taken, with up to 2 wait states added to its
                    usual response.
=================== ==========================================================

Each reset is asserted asynchronously and released on the second rising edge
of its clock through a synchronizer. The AHB slave's front end is the
exception. It takes ``hresetn`` directly, which AHB-Lite releases
synchronously to ``hclk``, and holds a transfer that arrives before the
synchronized release as described under Registers.

Test
====

``test_mode`` high bypasses the reset synchronizers, so ``rst_n`` and
``hresetn`` reach the flops directly, and holds every root clock gate open
with ``scan_en``. In shift (``test_mode`` and ``scan_en`` high) both clocks
run at 25 MHz from one tester source and the eight chains shift from
``scan_in[c]`` to ``scan_out[c]``. In function ``test_mode`` and ``scan_en``
must be low.
