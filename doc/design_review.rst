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
