=============
Design review
=============

The plan was reviewed before any design work by three independent reads that
had the requirements and the plan only. Each read hunted one kind of failure:
ordinary operation, limits, errors and mode changes, and the budgets. Every
finding below came with a worked case, and the plan (:doc:`spec`,
:doc:`interface`) carries each fix. Findings made later are added at the end
with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 25 errors, one of them at listed cell 0. Pattern 1 flips that cell and BM returns a degree-24 locator of the other 24. The Chien search sees only the hard decision and the locator, so the flipped cell stays wrong.
     - serious
     - Header beats carry the five listed positions, and every locator carries its 5-bit pattern and its degree.
     - Bench compares header and pattern fields bit-exactly; the model's ``--check`` corrects the Chase cases with the header and pattern.
   * - R2
     - One error at degree d. Iteration 1 needs S_2 = alpha^(2d); read as zero, the discrepancy is alpha^(3d) and sigma grows to degree 3.
     - serious
     - The BM load cycle forms S_2k = S_k^2 and holds 47 syndromes.
     - Single-error and 24-error codewords in every case, locators compared bit-exactly.
   * - R3
     - Beat 266 of pass 4 arrives with ``in_last`` and no beat follows. A write-back paced by beats never writes beats 265 and 266, and rank reads stale counts.
     - serious
     - Write-back paced in cycles; the slot moves to RANK only when fill's pipeline is empty.
     - Bench run ``single``: one codeword then idle, compared bit-exactly.
   * - R4
     - 74 products of a full iteration do not fit three cycles of 24 multipliers.
     - minor
     - The schedule skips structurally zero products: C = 75, 64 and 61 cycles at 24, 26 and 34 multipliers.
     - Model ``--schedule``; the bench at 24, 26 and 34 multipliers.
   * - R5
     - Reads (0,0,1,0,1) give region 3, so "region 2 or below" says 0 and the middle read says 1.
     - minor
     - Hard decision from the region index alone.
     - Non-monotone reads in the model's vectors.
   * - R6
     - ``hd_ready`` of 1, 1, 0, 1, 1 with an output register that acts on last cycle's ready: one beat lost, another sent twice, every later locator misframed.
     - serious
     - ``loc_ready`` and ``hd_ready`` feed the output registers' load enables directly; ``in_ready`` from a register in front of a two-entry skid buffer.
     - Bench runs ``backpressure``, ``hold_hd`` and ``hold_loc``: random and long-held ready, every beat compared.
   * - R7
     - A waited read sets ``ahb_hreadyout`` low, the next address phase goes to another slave, ``ahb_hsel`` falls, the gate closes and ``ahb_hreadyout`` never rises. Found twice.
     - serious
     - Synchronizers, ``ahb_hreadyout`` and a busy flag on the free ``hclk``; the rest gated on address phase, pending data phase, waited state or handshake.
     - Bench runs ``ahb`` and ``ahb_fast``: waited reads and writes interleaved with other slaves' transfers.
   * - R8
     - Between passes every root gate is closed, and the core-side request synchronizer sat behind its own gate, so a counter read during the NAND wait hangs for the whole wait.
     - serious
     - The request synchronizer is always clocked and opens the registers' core-side gate.
     - Bench run ``ahb``: counter reads inside the idle window.
   * - R9
     - A core reset at pass 2, beat 100 leaves fill counting beat 101 as pass 0, and every later codeword stays out of step.
     - serious
     - ``in_first`` and ``in_pass`` on the read port, hunting for pass 0 after a framing error or reset, ``loc_first`` and ``hd_first`` on the outputs.
     - Bench runs ``core_reset`` and ``framing``, each with an access in the first cycle after the reset.
   * - R10
     - Clock gates from Yosys without a test enable: flops behind a gate skip shift cycles whenever their enable is 0.
     - serious
     - ``sdlclkp`` with SCE tied low in synthesis, every SCE connected to ``scan_en`` by the scan step.
     - Shift simulation through all eight chains on the final netlist, and a count of SCE pins off ``scan_en``.
   * - R11
     - Each macro's met4 obstruction covers x = 7.1 to 676.0 over its height, so about 371 of 716 reserved tracks run over macro metal, and some macro pins and supply stripes lie on reserved tracks.
     - serious
     - Obstructions keep the router off reserved tracks outside the macros; the rule check counts outside macro outlines and reports the length under macros separately.
     - Rule report on the first routed database, and the rule check seen to fail on a planted wire.
   * - R12
     - Read-port registers at the far west, 0.6 ns late, pass a 0.7 ns skew budget and fail the sign-off port window of 500 ps.
     - serious
     - Port registers within 0.4 ns of the mean register arrival.
     - Clock report of the first tree, with port registers listed.
   * - R13
     - From a clock pin east of centre the farthest sinks are 3.2 mm away; with the trunk, root gate, fine gate and leaf buffer insertion reaches 3.4 to 4.2 ns.
     - serious (est.)
     - Clock pin at the middle of the south edge, root gates beside it, one fine gate per path at most, strong trunk buffers.
     - Insertion estimate at floorplan and the first tree's report.
   * - R14
     - Rows oriented R0, MX, R0 put port 0 of four macros in one 60 um channel: about 150 signals over 88 met3 tracks.
     - risk
     - Orientations chosen so no channel carries port 0 of four macros; rows about 100 um apart; widths set from the first congestion map.
     - Global route of the first placement with its congestion picture.
   * - R15
     - The header named by the plan carries the tag, the channel and five 14-bit positions: at least 80 bits, which do not fit one 64-bit beat.
     - minor
     - The header is a 128-bit record sent as two beats, ``loc_first`` on the first.
     - Bench compares both header beats.
   * - R16
     - An AHB master that starts a transfer in the first ``hclk`` cycle after ``hresetn`` rises meets a slave that is still in reset for two more edges, so the transfer would be lost.
     - minor
     - The release is specified on the second rising edge, and the first access is made after it. The integration notes state the requirement on the fabric.
     - Bench runs ``core_reset`` and ``ahb_reset`` access the block in the first cycle after the synchronized release.
   * - R17
     - A simulation that starts with ``rst_n`` already low has no reset edge. Registers behind a root gate whose enable starts low then see neither a reset edge nor a clock edge, and fill starts outside its hunting state: no codeword is ever taken.
     - serious
     - Every root gate is open while its domain is in reset.
     - Every bench run, from the sign-off tool's zero start; all runs failed before the fix.
   * - R18
     - The pattern unit may take the hand-off register in the cycle its valid rises, while the slot still shows RANK and the chase gate is closed, so the take is lost.
     - serious
     - The chase, locator and hard-decision gates also open on rank's done pulse.
     - Unit bench of fill and slots, which checks that each hand-shake pulse arrives while its receiver's clock runs.
   * - R19
     - Two channels each have a codeword in flight and the first is dropped by a framing error. The block's own counter gave the dropped codeword a tag, so the controller sees tags 5 and 7 and must have counted every start, dropped ones included, to know which request 7 answers. A core reset restarts the count at 0 while older tags are still in the controller's table, and the hard-decision stream carries no tag at all.
     - serious
     - The controller gives the tag on ``in_tag``, held for the codeword and taken from beat 0 of pass 0. The header's bits 7:0 return it unchanged and ``hd_tag`` holds it on every hard-decision beat, from a register. The counter is gone and SLOTS bits 23:16 read zero, so a dropped codeword uses up nothing.
     - Every bench run compares the header and ``hd_tag`` bit-exactly, with tags from a fixed seed that differ between neighbours and go above 127. Unit benches of fill and slots (``tb_fill``) and of the hard-decision stream (``tb_hd_out``).
   * - R20
     - The controller abandons codeword A after its pass 2 and sends beat 0 of codeword B, with ``in_first`` and ``in_pass`` 0 where pass 3 is due. If fill consumed the beat that showed the error, B would lose its beat 0 and be hunted away as well.
     - serious
     - None needed. Fill leaves the error beat at the head of its buffer and hunts on it, and the model examines the same beat again, so B starts on it. The framing case had no such codeword ("cut short" stops inside pass 3), so codeword "abandoned after pass 2" was added to it.
     - Bench run ``framing``: A counted in FRAME_ERR, the next codeword ("one error") out whole with its own tag. The generator fails without such a codeword.
   * - R21
     - AHB-Lite releases HRESETn synchronously to ``hclk``, and a master may start a transfer whose address phase is sampled at the first edge after the release. The slave's flops left reset one edge later through the synchronizer, so the transfer was lost and the master saw OKAY with no wait state.
     - serious
     - The ``front_*`` registers of ``sbd_regs`` (address-phase capture, a held-transfer flag, ``ahb_hreadyout``, ``ahb_hresp``) and the synchronizer of the core's state take ``hresetn`` directly. A transfer taken while the synchronized reset is low is held with ``ahb_hreadyout`` low and served in the first cycle after the release, with 2 wait states from the first edge and 1 from the second. This replaces the fix of R16.
     - Bench run ``ahb_reset`` with a first-edge access. Unit bench ``tb_regs``, which fails on the old slave, checks the exact wait states of accesses on the first and second edge.
   * - R22
     - The request's index and clear bits and the core's read data have no reset. An ``hclk`` reset in mid-handshake leaves the core's request and acknowledge high, and a new request raised before they fall would be served with a half-changed index or return the old data.
     - risk
     - None needed in the logic. Each register is loaded only while the other side's flag is low, and a reset of either side blocks the next request until that flag has fallen. Simulation-only assertions in ``sbd_regs`` check the three conditions, and each was seen to fire on a broken copy of the slave.
     - Bench runs ``ahb_reset`` and ``core_reset`` with resets in mid-handshake, with the assertions on. Unit bench ``tb_regs`` with hundreds of resets of either side during handshakes.
   * - R23
     - Five 14-bit positions, the channel and the tag need at least 80 bits, which do not fit one 64-bit beat. A parser built for a one-beat header would lose position bits, and a later change would move every beat after it.
     - serious
     - None needed. The interface already defines a two-beat header, and ``sbd_loc_out`` builds the record from the tag, the channel and the five positions, sending bits 63:0 with ``loc_first`` and then bits 127:64.
     - Every bench run compares both header beats bit-exactly. Unit bench ``tb_loc_out``.
   * - R24
     - A macro's met4 signal pin at its bottom or top edge lies in a reserved track's keep-out (27 pins a macro at the best column offset). The plan reaches such pins from met3 inside the macro outline, but the macro's met3 obstruction starts 0.62 um from its edge, and a via3 needs 0.33 um of met4 inside the pin and 0.3 um of met3 spacing. It does not fit, so the router can reach the pin only on met4, across the keep-out, and with the track obstructed up to the edge it never converges.
     - serious
     - At each such pin the track's obstruction ends 2.72 um short of the macro edge, and the access wire stands on the reserved track just outside the macro. Every such track passes over a macro column, whose met4 already closes it to feedthroughs over the full height. The rule check counts these wires, so the rule's count is not zero, and the integration notes say where they are.
     - Runs r07 (router held at about 500 markers against the obstructions) and r08; ``scripts/check_rules.sh``.

   * - R25
     - In R0 the macros' 107 met4 signal pins lie along their north and south edges, each reached by a vertical met4 stub at its own x, so about a quarter fall in a reserved track's keep-out at any column offset. R24's shortened obstructions let the router onto the reserved tracks at 317 places (run r08), which the product rule forbids.
     - serious
     - The macros are turned R90 in three columns of two, one slot to a column. Every met4 pin then lies on the west or east edge at one x and is reached by a horizontal stub under a micron long. Each column sits 1.84 um (mod 3.68) from the die's west edge, which leaves both stubs 0.93 um clear of the keep-out, and each macro's y origin 0.15 um (mod 0.68) above the die origin, on the met3 tracks. The obstructions reach the macro edges again. The turned floorplan had one review round of its own, which found no serious fault; its minor points (met3 only crosses a channel, pins on met3 tracks, the XOR2 mapping judged on utilization too) are taken. From r11 the stub runs to the first met4 track beyond the edge plus the via's met4, which leaves a range of legal offsets; r13's columns sit 2.41 um (mod 3.68) from the west edge.
     - Floorplan stage's stub table and ``make check-floorplan`` with its fault (72 stubs with a macro moved one site), run r09. Detailed routing with the full obstructions and the rule count, run r10: reserved met4 count 0 outside the macros with the obstructions at every macro edge, but 1,470 router markers on met4 within 0.62 um of the macro edges, where the router's access shape meets the macro's obstruction fingers. Pin access is not yet proved. Run r13 (with R37 and R38): the router reaches every pin with a via on it and ends at 0 markers; sign-off routing, DRC and LVS are clean.
   * - R26
     - The east logic sat in a blob about 0.9 by 1.0 mm in the middle of its region, and its detours gave the -2.926 ns setup miss and most of the 465 slew misses of r08.
     - serious
     - Global placement is routability- and timing-driven at a target density taken from the east region's own utilization (0.33), so the logic spreads over the region's full height. Soft blockages keep it out of the macro channels.
     - Placed picture and congestion map of runs r09 and r10. Global route 17 overflowed edges after 100 iterations; sign-off setup -0.036 ns on one endpoint against -2.926 ns on two.
   * - R27
     - The GF multipliers' XOR trees mapped into NAND2 trees, about four cells to an XOR, which adds cells, nets and congestion.
     - risk
     - ``SYNTH_KEEP_XOR=1`` (default) maps XOR and XNOR gates to XOR2 and XNOR2 cells ahead of ABC in the modules that ``SYNTH_XOR_MODULES`` selects, by default, from run r21, the GF multipliers alone (``sbd_gf_mult*``, where the NAND trees had made r08's congestion): 54,890 cells and 45.56% starting utilization at the frozen outline. In every module (``*``, runs r09 to r16): 48,053 cells against 59,790, starting utilization 45.08% against 45.97%, placed slack +0.140 against -0.311 ns.
     - Run r09, same floorplan for both netlists. Run r17, XOR2 kept in part of the modules: in the GF multipliers only, 45.56% starting utilization but 54,890 cells, 12.7% more placed wire and -0.383 ns placed slack against +0.054 ns with every module mapped; outside the multipliers only, 45.49%. Run r18, the multiplier selection through the whole flow: global route without overflow at 33.1% usage (30.5% in r16), sign-off setup +0.341 ns and hold +0.027 ns, LVS and routing clean, but three clock-trunk antenna violations left by the trunk stage (one at sign-off after a diode step that broke the clock-layer rule and was taken out again), 17 slew pins on two nets, and skew 0.807 ns before the skew trim (0.772 ns after it, set by a macro pin). The default returns to every module, and utilization stays open with r18 as its fourth attempt. Run r19, the same selection with the trunk lift (R46), the guide lift (R47), the antenna stage (R48) and the trim's bypass (R49): sign-off setup +0.073 ns, hold +0.015 ns, antenna, DRC and LVS clean, but 7 slew pins and 1 capacitance pin, 17 clock-layer segments and skew 0.724 ns; the default stays every module, and r19 is the fifth attempt. Run r20, the same selection with the SRAM pins buffered (R50), the trim's trunk nets routed alone (R51), macro pins held to the skew bound (R52) and a third ECO round (R53): clock targets, rule counts, antenna, LVS and routing met, but 3 slew pins on one ``buf_16`` net with two loads that the split leaves (1.591 ns); the default stays every module, and r20 is the sixth attempt. Run r21, r20's flow with the third ECO round's far-load split (R54): SIGNOFF PASS, setup +0.062 ns, hold +0.015 ns, clock targets and rule counts met, starting utilization 45.56% (met); the multiplier selection becomes the default and the utilization item closes.
   * - R28
     - Detailed routing started from a global-route estimate at -3.6 ns, and 774 antenna nets appeared only after it, so each antenna round rerouted the whole design (about 35 minutes a round).
     - serious
     - Global routing repairs with 0.3 ns of setup and 0.2 ns of hold margin, then repairs antennas on the guides (five iterations, 30% ratio margin) with diodes that respect the padding rule. Detailed routing runs once (since r14 after the clock trunks, R31), and a single antenna round with an incremental route follows only if nets remain. The ECO stage, in the chain since r13, repairs on extracted parasitics, twice since r14 (R41).
     - On the r08 databases: 100 antenna nets after the first detailed route against 774, 12 at the end against 27, route stage 4,363 s at four threads against 6,893 s at eight. Run r10: diodes on the guides stopped on the remaining overflow (GRT-0232), so the single antenna round after detailed routing left 133 nets; route stage 2,047 s at fourteen threads. Run r13: with congestion allowed the repair on the guides ran five rounds (1,300 violations to 4 nets), detailed routing once (0 markers after five iterations), then one round in the route stage and three in the ECO stage: 11 nets stay over, all already carrying diodes. Run r14: 102 nets after the detailed route, 23 after its round, 0 after the ECO (R41).
   * - R29
     - Clock insertion 4.82 ns and skew 1.01 ns after routing (r08), against 4.0 and 0.7 ns. The tree was balanced on placement parasitics and ``u_contrib``'s 336-register gates took three levels.
     - serious
     - The clock stage builds the leaf level under each fine gate itself, clones large gates at their clusters, puts each delay cell at the single input it feeds, balances on global routes of the clock nets, and balances port registers as their own group.
     - Run r09 (4.361 ns, 0.439 ns skew on clock routes, first turned floorplan). Run r10: 4.601 ns max, 4.248 ns mean, skew 0.582 ns at the slow corner with the flow's typical extraction; insertion still misses 4.0 ns. Run r13 with R40: 3.915 ns max, 3.579 ns mean, skew 0.708 ns. Run r14, trunks routed on met3 and met4 alone: 3.924 ns max, 3.554 ns mean, skew 0.704 ns, set by one macro pin (R43). Run r15 with the skew trim: 3.887 ns max, 3.553 ns mean, skew 0.667 ns.
   * - R30
     - Clock pins saw up to 591 ps of slew at the typical corner on 100 pins (r08), from delay cells driving sinks and long leaf nets.
     - serious
     - No delay cell drives a register or a long wire; leaves with more than 16 registers use ``clkbuf_16`` and macro clock pins get their own ``clkbuf_16``.
     - Run r09 (140.6 ps worst, none over 150 ps, clock routes). Run r10: sign-off's clock checks pass at the typical corner.
   * - R31
     - The detailed router put 564 segments of 62 clock trunk nets on met1 and met2 (r08), although global routing held them on met3 and met4.
     - serious
     - The trunk nets are routed on met3 and met4 at the end of global routing. The route stage then routes them first in a session of its own, with every other net held and the router's signal layers set to met3 and met4, so that each li1 pin is reached by a via stack alone; their antennas are repaired there. The later routes hold them as fixed wires (``flow/route_held.tcl``). The rule check allows a met1 or met2 segment on a trunk net only within 2 um of a pin of its own net (the via stack from an li1 pin) and counts every other segment, and its fault run plants a 10 um met2 detour that must raise the count by one.
     - On the r08 databases the count fell only from 628 to 586 under the stricter rule; the detailed router does not follow met3 and met4 guides. Run r10: 1,136 segments on 704 trunk nets. Run r13: 1,699 segments on 792 trunk nets; routing the trunks alone on r13's global routes with met1 to met4 still left 1,150. Runs r14 and r15, trunks first on met3 and met4: 0 segments and 0 pin stubs on 792 trunk nets.
   * - R32
     - Antenna repair placed 7 diodes against scan flops, which the padding rule forbids.
     - minor
     - Diodes are padded while they are placed, and any diode found against a padded cell moves with every other cell locked, at both antenna steps.
     - On the r08 databases: 0 padding violations. Run r10: 0 padding violations on the final database.
   * - R33
     - Hold missed by up to 0.16 ns in function mode (macro capture flops into the next scan-data pins) and by 1.61 ns in shift mode (``u_regs`` request into ``u_request_sync/meta``, where the ``hclk`` tree is about 2 ns shorter), because the kit's ``sdf*`` hold check on D has no condition on SCE.
     - serious
     - Function mode: a 0.2 ns hold margin at global route. Shift mode: setup and hold on the D pins of scan flops are cut in the shift SDC, since with SCE high a scan flop's next state is SCD ((D & !SCE) | (SCD & SCE) in the Liberty) and every SCE is on ``scan_en``, which shift holds high. Plain flops and the lockup latches stay timed. The ``hclk`` tree was left as it is.
     - Shift-mode timing of r08's database with the new SDC finds no path to ``u_request_sync/meta``/D. Run r10: every hold check passes in both modes at every corner; ``signoff run --early`` passes ``constrained`` with the exception limited to register-to-D paths.
   * - R34
     - A macro output (``dout1[14]``) drove 42 fF against the macro's 27.6 fF limit at the fast corner (r08).
     - serious
     - Each read-data capture flop is placed in the row of its macro pin just outside the halo before global placement and held there, then released to the legalizer.
     - Run r10: no macro output over its capacitance limit; the capture flops' own output nets now carry most of the 223 slew and 27 capacitance misses. Run r13, with slew and capacitance repaired 20% inside their limits at global route and again after hold repair: 14 slew and 2 capacitance pins, on a net that the ECO's antenna rounds loaded with diodes. Run r14, with a second ECO round on parasitics extracted after the first round's diodes: 14 slew pins and 1 capacitance pin, all on one net, ``u_slots/port1_data[163]``: the Q of the read-data capture flop ``g_slot[2].g_macro[1]`` ``p1_rdata[3]`` with 11 diodes from the global-route stage, a buffer and the next flop's SCD (345 fF against 341.5 fF, 1.721 ns at that SCD), which the ECO's repair on its own extraction left. Run r15: the same net and figures. Run r16 with R44: no slew, capacitance or fanout miss at any corner (sign-off electrical passes).
   * - R35
     - Port registers stood 0.51 ns from the mean arrival (sign-off's limit 0.5 ns) and 0.47 ns by the project's check (limit 0.4 ns).
     - serious
     - The clock stage balances port registers of each clock as one group to the settled mean.
     - Run r09 (-0.244 ns on clock routes). Run r10: +0.187 ns by the project's check, and sign-off's clock checks pass.
   * - R36
     - Mutants 22 (slot ``waiting`` flag), 101 (rank ``count[9]`` forced in HOLD) and 106 (a write also loads the read-capture register of one macro) survive the bench.
     - risk
     - None in the design. 22: the flag only enables rank's clock gate, which the mutant closes in the single start cycle while rank is idle; every rank register then holds its value, and the next cycle opens the gate in both designs. 101: in HOLD ``count`` reaches only ``rd_addr`` and the macros' ``addr1`` while the read port's chip select is off, and the next start loads zero. 106: the hard-decision unit reads ``p0_rdata`` only two cycles after its own read of the chase slot, which reloads it first, and fill never writes a slot in chase. None changes an RTL port in function mode, under either reset or with ``test_mode`` and ``scan_en``, but each changes what a scan capture from a scanned-in state loads, so none is equivalent. Mutant 13 is now caught by the bench rule that output data hold while valid is low.
     - Sign-off's mutant check (29 of 30, 18 of 20); README weaknesses.
   * - R37
     - The router reached the turned macros' east-edge pins with met4 runs along the edge, 0.23 to 0.35 um from the abstract's met4 fingers between the pins: 1,128 markers in r10 and, with the columns moved so that both edges had a via place 0.12 um inside, 434 on both edges in r11. It keeps 0.4 um (the wide-metal spacing) from a macro's obstructions, and the abstract's met3 strip 0.62 um inside both pin edges left no via place for the pin's own via.
     - serious
     - The kit's GDS has neither the fingers nor the strip: along those edges met4 holds only the pins' wires, and met3 starts 1.36 um inside with the vssd1 ring, a pin of the view. The flow's copy of the macro LEF takes the met3 and met4 obstructions of the 1.66 um band along both pin edges from the GDS. The floorplan derives each edge's deepest via place from the view (0.76 um) and still prints it.
     - Runs r10 and r11 (``runs/r11_pin_edges.rst``); ``flow/sram_lef.py`` fails on a GDS without the macro. Run r13: router 0 markers, sign-off routing, DRC and LVS clean, and ``scripts/check_macro_edges.py`` finds no met3 or met4 marker within 3 um of the pin edges on the merged GDS (2 with a planted square). Sign-off's configuration names the flow's copy as the macro's LEF, the one the layout is made with, and its ``macros`` item passes on r13's database (``signoff run --only macros``).
   * - R38
     - Global routing overflowed at the upper macros' north edges, 13 edges in r10 and 73 in r11, on port 1's address nets. Most of each 1.06 um met3 pin lay in a routing cell that the macro nearly fills.
     - serious
     - Both macro rows sit so that every north edge lies 0.6 to 2 um above a routing-cell boundary (1.75 and 0.63 um).
     - Runs r12 and r13: no overflow after 100 iterations.
   * - R39
     - A buffer from global placement stood between a synchronizer's first stage and its source, so the stitch did not see the stage, and ``scan_lockup_0`` followed ``u_regs.u_front_view_sync.meta[1]`` (r10). Sign-off's crossing check fails such a chain.
     - serious
     - The stitch traces D through buffers and inverters, and keeps first stages off the end of every segment, before a lockup latch as well as at ``scan_out``.
     - Runs r11 and r13: the segment before the lockup ends on ``u_regs/req_clear[0]``; sign-off ``crossings`` passes in r13.
   * - R40
     - The core clock's slowest branches took 4.5 ns before balancing at the slow corner (r10, r11), and balancing lifted every group to them: 4.601 ns max after routing in r10.
     - serious
     - The clock stage builds the levels above the fine gates itself: trunks run from the pin straight to groups of 12 sinks, with at most three trunks on a root gate and clones of the gate beside it.
     - Run r13: 3.585 to 3.910 ns on the global routes of the clock nets; after routing 3.915 ns max and 0.708 ns skew at the slow corner (skew 8 ps over). Variants with the builder on each part, far-end buffers and other part sizes gave 3.895 to 4.343 ns before balancing on the r11 placement.
   * - R41
     - The antenna repair adds no diode to a net that already has one (GRT-0243), and the 11 nets left in r13 each broke the met1 rule on a long run that the global route had put on met1, with their diodes joined to the gate only above it.
     - serious
     - In the ECO's antenna rounds, a net over the ratio that already carries a diode keeps its violated met1 or met2 guides only in the routing cells of its pins; elsewhere they move two layers up, and its wire is routed again. The ECO runs twice, the second round on parasitics extracted after the first round's diodes.
     - On a copy of r13's ECO database: 11 nets to 2 in one route. Run r14: 23 nets after the route stage, 0 after the two ECO rounds; sign-off antenna passes.
   * - R42
     - Holding the routed trunks as fixed wires hides part of the spacing rules from the router: r14's sign-off found three met3 spacing markers (five m3.2 in DRC) between trunks and signal nets that the router had reported clean.
     - serious
     - The last routing step routes the whole design once more with nothing held, in a session of its own.
     - On r14's trimmed database the step found the three markers and ended at 0 in three iterations, with the clock-layer count still 0. Run r15: sign-off routing and DRC clean, clock-layer count 0.
   * - R43
     - One macro clock pin set the skew in r14 (0.704 ns against 0.7 ns): it arrived 37 ps after the latest register, behind a delay cell that the clock stage had added to balance it on global routes.
     - risk
     - After the ECO, each macro clock pin later than the latest register at the slow corner gets the delay cell that feeds its leaf alone swapped for the next faster one of the same size.
     - On r14's ECO database: ``clkdly_1361`` from s25 to s18, no macro pin later than the latest register (3.887 ns). Run r15: skew 0.667 ns (3.220 to 3.887 ns) and insertion 3.887 ns at the slow corner; hold into that macro 0.136 ns better at the slow corner.
   * - R44
     - ``repair_design`` judges a net on extracted parasitics but buffers it on a Steiner estimate of its wire, and leaves a net whose route runs far longer than the estimate. ``u_slots/port1_data[163]``, on a padded ``sdfxtp_4`` that the ECO keeps at its size, carried 329.5 fF of extracted wire on a 1,791 um route whose estimate was about 724 um, and failed sign-off's electrical item in r14 and r15 (345 fF against 341.5 fF).
     - serious
     - In the last ECO round, after ``repair_design``, every signal net still over 90% of the design's transition limit or over a capacitance limit on the round's extraction gets a ``buf_8`` beside its driver that takes all its loads, and is routed again. Clock nets, macro drivers and drivers of ``buf_8`` or larger are reported and left.
     - Run r16: two nets split (``u_slots/port1_data[163]`` and ``u_bm/g_lane[9].operand_b[4]``), one left (a ``buf_16`` on a macro address net); sign-off electrical passes, and setup (+0.088 ns) and hold (+0.134 ns) are within 4 ps of r15. Run r18: a ``buf_12`` net that the split left failed sign-off's electrical item; from r19 a net driven by a ``buf_8`` or larger with one load gets its ``buf_8`` at the middle of its global route (r19: five such nets split there, two at the driver, three ``buf_16`` nets with more than one load left). Run r20: one such ``buf_16`` net failed sign-off electrical (1.591 ns); from r21 the third round splits a far load off such a net (R54).
   * - R45
     - With XOR2 cells in the GF multipliers only (run r18), the tree left the ECO with ``u_hd_out``'s output registers at up to 4.030 ns and ``u_loc_out``'s at 3.223 ns: 0.807 ns of skew, over both clock targets. The skew trim moved only macro branches.
     - serious
     - The skew trim also takes every register later than 4.0 ns or the earliest register plus 0.7 ns, less 30 ps, and swaps the delay cell nearest above its leaf, below its clock gate, for the next faster one, in passes.
     - Run r18: 53 swaps, 3.223 to 3.899 ns (0.676 ns) at the swap; on the final database 0.772 ns, set by a macro pin that the earlier macro pass had not seen late. On r16's ECO database the pass swaps nothing. From r19 the register pass runs first, and where a late register has no delay cell below its gate, the balancing buffer next to the gate above it is taken out (R49). Run r19: 64 swaps and 3 buffers taken out, 3.216 to 3.901 ns (0.685 ns) at the swap, no macro pin later than the registers; on the final database 0.724 ns (FAIL), set by the macro pin ``g_slot[1].g_macro[0]`` ``clk0`` at 3.939 ns, which the macro pass had held only to the latest register (3.901 ns) and which moved after the final route. Run r20 holds macro pins to the registers' bound less 40 ps (R52).
   * - R46
     - The trunk stage's antenna repair stops after three rounds, and the later stages hold the trunks, so a trunk net left over its ratio stays to sign-off: three in run r18 after rounds that placed 34, 9 and 7 diodes (met3 side-area ratio 404 to 479 against 400), none in r16.
     - serious
     - Each trunk gate still over its met3 ratio after the trunk stage has met3 obstructed in a ring 4 um round its pin, with a window round each trunk pin inside it; the net's guides there climb to met4 and it is routed again in a session of its own (stage ``10_2_lift``), so that the router reaches the pin by a via stack from met4. A diode beside each gate, tried in the skew trim of r18, cleared two of three and moved 11 trunk segments off met3 and met4, and was taken out.
     - Run r18 (commits 5aeb681 and 608fc71). On a copy of r18's global route the lift took the three trunk violations to 0. Run r19: three gates lifted, 12 ring obstructions, 0 trunk antenna violations left; sign-off antenna passes.
   * - R47
     - The ECO's guide lift moved only the guides of the violated layer. In the first attempt of run r19 one net's met1 was lifted in one antenna round and its met2 in the next; its met1 guides outside the pins' routing cells were left without a path, and the router stopped on DRT-0218.
     - serious
     - Every guide on or below the highest violated layer moves up, and a pin's kept guide climbs through each layer to it.
     - Run r19: both ECO rounds route without a stop (guides lifted on eleven met1 nets and one met2 net in the first round, each once).
   * - R48
     - Each ECO round ends after three antenna rounds. A net that the repair gives too few diodes a round stays over the ratio: in run r19 an SRAM address net over met3 at the macro pin took 11 or 12 diodes a round and stayed over through all six (required ratio 3,478 to 13,041 against 16,895). The guide lift does not take a met3 violation at a macro pin.
     - serious
     - An antenna stage after the ECO (``flow/antenna_rounds.tcl``) runs further rounds, trunks held, while a net is over the ratio and the rounds make progress, and stops with an error where a round makes none.
     - Run r19: two rounds (required ratio 14,954, then 16,867), 0 nets over the ratio; sign-off antenna passes, but that net's address pin (``addr0[3]``) ends at 1.71 ns of slew at the slow corner under the diodes of eight rounds, with no electrical repair after the stage (sign-off electrical fails). From r20 such a pin gets a buffer beside it instead (R50).
   * - R49
     - Where the tree stage balanced a branch above its clock gate, the skew trim finds no delay cell below the gate and leaves the branch late: in run r19 the ``u_bm/out_sigma`` registers, below ``sdlclkp`` gates fed through chains of ``clkbuf_2`` cells, stayed at up to 3.947 ns after the swaps, 0.731 ns of skew.
     - serious
     - The trim takes out the ``clkdly_`` buffer next to such a gate when it drives that gate alone and is driven by another buffer; the gate joins the buffer's input net, which is routed again with the trunks held.
     - Run r19: three buffers taken out, skew at the swap 0.685 ns; the trunk nets that lost a buffer were routed with the rest, and the router put 17 segments of them on met1 and met2 (clock-layer count 17, fail). Run r20 routes them on met3 and met4 alone (R51).
   * - R50
     - The kit's SRAM view gives each input pin 0.06 um2 of gate, so a long met3 run that ends on the pin breaks the antenna rule, and diodes raise its required ratio only slowly: in run r19 an address net (``g_slot[0].g_macro[1]`` ``addr0[3]``) took about 11 diodes in each of eight rounds, and the 90 or so diodes set its pin's slew to 1.71 ns at the slow corner (sign-off electrical).
     - serious
     - At the start of each ECO round, ahead of its repair, and in each round of the antenna stage, every macro input pin that the check finds over the ratio gets a ``buf_4`` of its own, placed 11 um out from the macro's edge past its halo (``flow/macro_antenna.tcl``). The long run then ends on the buffer's gate. Clock pins are reported and left.
     - Run r20: 11 pins buffered at the start of the first ECO round (ten address pins and one data pin), both ECO rounds end at 0 antenna nets, the antenna stage finds none; the ECO's repair and sign-off time the buffers.
   * - R51
     - The trunk nets that the skew trim's bypass (R49) changes were routed with the rest, and the router put 17 of their segments on met1 and met2 in run r19 (clock-layer count, fail).
     - serious
     - Those trunk nets are routed on met3 and met4 alone, every other net held (``route_trunks`` with the nets given), in the trim's session; the swapped cells' nets follow in a session of their own with the trunks held. The trunk route leaves spacing markers against held trunks, which the final route (nothing held) takes. With every trunk net left free instead, a trial on r20's routed database did not converge (150 to 200 markers against held signal wires).
     - Run r20: five trunk nets routed alone, 8 met3 spacing markers left to the final route, which ended at 0; clock-layer count 0.
   * - R52
     - The trim's macro pass held each macro clock pin only to the latest register, and one pin moved 38 ps in the final route (run r19: 3.939 ns, skew 0.724 ns). That pin's leaf is fed by a ``clkbuf_2`` balancing buffer, with no delay cell to swap.
     - serious
     - Macro pins are held to the earlier of the latest register and the registers' bound less a further 40 ps, and where no delay cell feeds a late pin's leaf alone, a ``clkdly_`` buffer that does is taken out as in R49.
     - Run r20: ``clkdly_1464`` above ``g_slot[1].g_macro[0]`` ``clk0`` (3.932 ns) taken out, two delay cells swapped (three swaps); final database 3.216 to 3.901 ns, 0.685 ns of skew at the slow corner (``scripts/clock_targets.tcl``), set by registers, not by a macro pin.
   * - R53
     - The second ECO round's ``repair_design`` buffers are judged on a Steiner estimate, and its long-net split sees the extraction from before them. In run r20 (first sign-off record run) a buffer it inserted, ``wire17598``, drove the first round's diodes: 1.659 ns of slew at ``u_slots/_2150_/B`` and 90.81 fF against 81.49 fF, sign-off electrical's only failure (the same net in r19: 1.661 ns).
     - serious
     - A third ECO round (stage ``11_eco_3``) extracts the second round's result and repairs again, with the split, ahead of the antenna stage.
     - Run r20: the round found that net (1.66 ns, 0.09 pF), resized one cell, split nothing and left 0 antenna nets (555 s); in the second record run that net passed, and electrical failed on another, ``u_slots/net13662``, a ``buf_16`` with two loads (a macro data pin and a buffer beside the next column) and two diodes, 1.591 ns at the slow corner, which the split leaves as a net of more than one load (R44). Run r21: the round found the same two pins and resized the same cell, and split two ``buf_16`` nets by R54.
   * - R54
     - The last ECO rounds' split leaves a net whose driver is a ``buf_8`` or larger and which has more than one load (R44). In run r20 such a net, ``u_slots/net13662``, a ``buf_16`` to an SRAM data pin beside it and a ``buf_4`` beside the next macro column with two diodes, failed sign-off's electrical item after all three rounds (1.591 ns of slew at the ``buf_4`` against 1.5 ns at the slow corner).
     - serious
     - In the third round (``ECO_SPLIT=2``), such a net still within 90% of a limit gets a ``buf_8`` at the middle of its global route toward its farthest load, diodes aside, when that load is not a macro; the buffer takes that load and every input pin within 100 um of it, diodes included, so that the driver's net no longer runs there. The first two rounds are unchanged.
     - Run r21: ``u_slots/net13662`` (toward ``place12266``, 3 pins) and ``net13778`` (toward ``g_slot[1].g_macro[0]`` ``_12_``, 2 pins) split, ``u_slots/net13666`` left (its far load is a macro); 0 antenna nets after the round; sign-off electrical passes (no pin over a limit at any corner) and the record run ends in SIGNOFF PASS.
   * - R55
     - The Makefile defaulted to ``NUM_CORES=4``, but Release 1.2 (run r21) was built with eight threads, so ``make signoff`` as the README gave it built a four-thread design that need not be r21; with eight threads it did rebuild r21 (the README's checksums, GDS and SPEF aside, and its figures).
     - serious
     - ``NUM_CORES`` defaults to 8, the thread count of Release 1.3, and the README's release sections state the thread count of each release (Release 1.2: ``make signoff NUM_CORES=8`` at its commit).
     - Run r23: ``make signoff`` with no variables on a clean checkout and an empty build folder built r22 again, eight threads: SIGNOFF PASS, the record's 21 figures within their bands, the same view checksums as r22 (GDS and SPEF aside, which carry dates).
   * - R56
     - During r21's record run, a ``make picture-routed NUM_CORES=2`` in the same build folder synthesized again and rewrote ``1_synth.v`` and ``5_scan.odb`` under it, so the release run was started by ``scripts/signoff.sh`` outside make.
     - serious
     - Each sign-off run goes through ``make signoff`` on a build folder that nothing else writes to while it runs: records, pictures and probes of a run read a copy of its databases in a folder of their own.
     - Run r22: its pictures and region usage were made on a copy of ``7_dpl.odb``, its probes read its databases only; its record and release runs are ``make signoff SIGNOFF_RECORD=1`` and ``make signoff SIGNOFF_RELEASE=1`` in its own checkout.
   * - R57
     - Closing the GF-multiplier netlist (r18 to r21) added a step for each run's last failure: SRAM pin buffers (R50), the far-load split of ``buf_8``-or-larger nets (R44, R54), the skew trim's buffer removal (R49, R52) and the held-trunk routes (R51). On a new outline each step must say what it did, and one that does nothing is kept only if the run needs it.
     - minor
     - Each step prints what it did and a count, zero included. On the new outline (run r22) the logs give: SRAM pin buffers, 12 address pins in the first ECO round (macros of slots 0 and 2, one pin on met4); in the second and third rounds the antenna check found no violation and the step printed nothing, which is its one silent case (the line is printed only when the check finds violations; not changed, since it would rebuild the ECO stages of Release 1.3); the antenna stage, 0 nets after 0 rounds; split at the middle of a route, none (no ``buf_8``-or-larger net near a limit in either round); far-load split, none (the third round split one ``buf_4`` net at its driver); buffers above gates taken out, 3 (``u_rank`` and ``u_slots`` gates); held-trunk routes, the trunk stage's 727 nets with one gate lifted to met4, and the trim's five trunk nets routed alone. No step was taken out: none was tried without, and the far-load split, which acted on nothing, costs nothing where it finds nothing. No class recurred, so no wire-length bound at repair was added.
     - Run r22 (``11_eco_1``, ``11_eco``, ``11_eco_3``, ``10_1_trunks``, ``10_2_lift`` and ``12_trim_swap`` logs).
   * - R58
     - The worst setup path of r21 (``u_bm/control[60]`` to ``u_bm/delta[4]``, +0.062 ns) had 0.51 ns of clock skew against it: the delta registers' clock gate branch arrived at 3.485 ns against a 3.995 ns launch.
     - minor
     - Read on the new tree (run r22, sign-off before the trim's port pass): the worst setup path is ``u_bm/control[7]`` to ``u_bm/delta[12]`` at +0.472 ns, launched at 3.252 ns and captured at 2.961 ns behind delta's own gate (``u_bm/_20238_``), so the same branch is still early, by 0.29 ns. It was not balanced in the tree in Release 1.3: the margin is 0.47 ns, and a tree change rebuilds every stage from the tree (about 1.5 hours a run, and sign-off again), which did not fit this release's runs. It stays listed in the README.
     - Run r22, ``timing/func/ss_100C_1v60/setup.rpt`` of its first sign-off run.
   * - R59
     - The specification's Size section said that the mapping was chosen to reach utilization at the frozen outline.
     - minor
     - The Size section gives the Release 1.3 mapping (XOR2 cells in every module) and its reason, its figures against the GF-multiplier selection, and says that utilization no longer chooses the mapping; the Floorplan section gives the outline that follows the netlist.
     - ``doc/spec.rst``, ``runs/outline_1_3.rst``.
   * - R60
     - On the Release 1.3 outline the tree came out of the ECO with ``u_hd_out``'s output registers 0.423 ns before the registers' mean at the slow corner, against 0.4 ns (run r22, ``scripts/clock_targets.tcl``): the tree stage balances port groups to the mean on global routes of the clock nets, and the extracted tree put that group early. The skew trim only sped late branches.
     - serious
     - The skew trim also delays early port register branches, on the extraction after the ECO: a port register earlier than the registers' mean less 0.35 ns has the delay cell that feeds its leaf alone swapped for the next slower one (``clkbuf_2`` to ``clkdlybuf4s15``, then s18, s25, s50), legalized with every other cell locked. The port registers are found by ``flow/port_registers.tcl``, shared with the clock target check.
     - Run r22 with the port pass: five ``hd_data`` branches swapped from ``clkbuf_2`` to ``clkdlybuf4s15_1``, the registers at 2.896 ns and later before the final route; the five cells were legalized 63 to 111 um from where they stood, since the rows along the east edge are full (freeing the logic within 12 or 20 um left one or two cells without a site in trials).
   * - R61
     - The rule check judged met4 only outside the macro outlines and reported 0 reserved-track violations, but the rule reserves one met4 track in four across the whole outline. The SRAMs' own met4 covers their outlines, so in run r22 339 of the 721 tracks were closed over the macro columns, and the rule was reported met.
     - serious
     - The check counts each reserved track that is not free over the full height, the macros' own met4 (LEF obstructions and pins, placed by the instance's orientation and checked against the database's pin boxes) included (``rules/reserved_tracks.tcl``, shared with the integration figures). No placement of these macros meets the rule, so the miss stands in ``signoff/pending`` with sign-off's ``[[fault]]`` for the planted wire, which needs the check to pass on the design first. The own fault run ``rules_reserved_fault`` requires the planted wire to raise the count by one and be named.
     - Run r24 (r22's flow rebuilt): 339 of 721 tracks not free, all under macro met4, 382 free in four ranges; the planted wire raises the count to 340; the fault run fails when the wire is planted between two tracks (339 with and without it). ``runs/r24_reserved_tracks.rst``.
