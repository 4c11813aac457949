KALEMIE-LFC design review
=========================

The plan was reviewed before any design work, in three independent readings
that each received only the requirements and the plan. Each reading worked
concrete cases through the design and recomputed its budgets, and reported
only faults that it could show with a failing case. Findings R1 to R14 come
from that review. Cases C1 to C5 came later from a second reading of the
plan, not from setting the pipelines to the cycle. The fixes are part of the specification and the interface document.

Bench runs are named by their test (``+test=NAME``). Layout runs are named
by their stage. A run marked planned has not been run yet, and its results
will be entered in the run table when it has.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``clC_dlv_ready`` registered at the pins, the controller learns
       that a beat was taken one cycle too late, so it either reorders beats
       or sends one beat every two cycles, which halves the delivery rate.
     - serious
     - ``clC_dlv_ready`` drives the hold select of the output register
       directly, as a stated exception to the port register rule. About
       440 ps remain for the buffer tree to 332 flops.
     - ``+test=workload`` rate figures, ``+test=stalls`` with ready toggled
       every cycle (both pass in the bench checks of release 1.2's run,
       lfc_bank_signoff_16 and lfc_top_signoff_16). Routed timing at SS
       (``make ready-paths``, run lfc_top_ready_3 on the layout of the first
       release 1.2 run at commit 2fc5484, before the threshold swaps, not
       run again on release 1.2's: routing run 22 with ECO round lfc_top_eco_29, sign-off's
       parasitics and the bank's views): the worst paths from
       ``cl0_dlv_ready`` to ``cl3_dlv_ready`` meet setup by 20.5, 32.3, 28.8
       and 29.8 ps, through 8 to 11 cells to a delivery output register
       (for cluster 2, to the port's ready register), at most 2 of them
       logic gates and the rest port, repair and hold buffers. The path
       from ``cl0_dlv_ready`` is the worst, and 204.4 ps of its delay are
       hold buffers
   * - R2
     - A replay that restarts at the first line not fully taken sends beat 0
       again after a one-cycle stall. After a long stall it sends a line that
       was already taken, and its second release frees an entry that holds a
       new line.
     - serious
     - Beats carry queue index and beat number. The port takes only the beat
       at its accept pointer and restarts there, the bank serves STAGED and
       DELIVERING entries, and each line is released once.
     - ``+test=stalls`` with stalls at each beat, repeated one-cycle stalls
       and long stalls, checked once and in order (passes, lfc_bank_signoff_16)
   * - R3
     - If a channel can queue a second snoop, four channels snooping one
       bank in two cycles leave the last snoop answered after 10 cycles, and
       a snoop to an idle bank overtakes an earlier one.
     - serious
     - One unsent snoop per channel with ready low while it is held, and the
       same snoop pipeline depth in every bank.
     - ``+test=snoop_hot``, asserting 7 cycles and per-channel order
       (passes, worst 7 cycles, lfc_bank_signoff_16)
   * - R4
     - Snoops accepted just before a reset are never answered, so every
       later response on that channel belongs to an older snoop. A push or
       delivery cut after beat 0 joins two lines.
     - serious
     - An 8-cycle quiesce window comes before the reset, as given in the
       interface document. A stray beat 1 is dropped and counted.
     - ``+test=reset`` at each pipeline step, with a push, a snoop and a
       register access in the first cycle after reset (passes,
       lfc_bank_signoff_16). It found that a push port with a full buffer
       refused the waiting beat 1 in quiesce, fixed in commit 9a3915b
   * - R5
     - Four producers that push to one bank or one consumer in the same
       cycle are granted two cycles apart, so the fourth line takes 17 to
       18 cycles.
     - serious
     - The uncontended path is cut to 10 cycles (encode in the bank's input
       cycle, descriptor straight into a free head register), so four lines
       take at most 16.
     - ``+test=collide`` on one bank and on one consumer channel (passes,
       worst 16 cycles, lfc_bank_signoff_16)
   * - R6
     - The centre of the cross has too few tracks for the buses that cross
       it, and the crossbars would need 177% of its area.
     - serious
     - The crossbars are split by destination and placed at the bank edges
       and output buffers. Buses between halves run on M6 and M7 over the
       partitions, and the descriptor macros stay unrotated.
     - Top placements 13 to 19 and their trial global routes. The 48 um
       vertical arm left over 220,000 detailed-routing violations where the
       arms cross (run lfc_top_route_3), so the arms were widened to 56 and
       34 um (placement 19, no global-route overflow). Release 1.2's run's route
       (routing run 23 with ECO round lfc_top_eco_31) has no router violation
       and is LVS clean (lfc_top_signoff_16)
   * - R7
     - Nine 64x64 macros with all pins on one 28 um side need 105 to 114 um
       of channel and macro in one row, with no room for hold buffers.
     - serious
     - Five macros along the north edge and four in a column on the west
       edge, in back-to-back pairs, each pin edge facing a channel of 8 to
       10 um that opens onto the logic.
     - Run lfc_bank_place_1 on the first floorplan (12 um channels):
       floorplan check passed, trial global route with no edge over its
       real capacity. The compacted floorplan (run lfc_bank_place_5, 8 um
       pin channels and a 13 um exit) routed with no router violation, and
       the bank passes sign-off (lfc_bank_signoff_16, release 1.2's run)
   * - R8
     - A flop behind a clock gate sees no edge during reset, so a table
       entry can stay STAGED and answer RETRY forever.
     - moderate
     - ``lfc_clock_gate`` ORs the local reset into its enable.
     - Four-state simulation after reset (``make xcheck``) and ``+test=reset``,
       both passing
   * - R9
     - The injection register is in the top and the encoder in the bank, so
       an injected error either gives a valid codeword or bypasses the
       corrector.
     - moderate
     - The push beat carries an injection field that the bank applies after
       encoding.
     - ``+test=ecc`` through the register port (passes, lfc_bank_signoff_16)
   * - R10
     - The release reaches the bank after the last beat, so a consumer's
       miss can be answered INFLIGHT after its fill, and a consumer that
       waits for a further delivery hangs.
     - moderate
     - A delivery that arrives while the consumer's miss is outstanding is
       that miss's fill.
     - Message model (no error), ``+test=snoop_life`` (passes)
   * - R11
     - With the stock strap pitch, three or four V4 cuts carry a macro's
       1.71 mA and drop 0.72 to 0.96% at its pin, above the partition's
       0.7% share.
     - moderate
     - A dense M5 comb over each macro's M4 supply strips, at least 12 cuts
       a rail.
     - Run lfc_bank_place_1: 11 to 13 fingers per net on every macro, so
       every M4 strip has at least 12 cuts. With the M5 straps at 2.7 um
       the bank's static drop is 0.41% against its 0.5% share
       (lfc_bank_signoff_16)
   * - R12
     - The top's port buffers and stages alone hold about 7,000 flops, so
       the top is 20,000 to 26,000 cells, not 15,000, and eight chains would
       be too long.
     - moderate
     - The plan expects about 20,000 cells, settled at first synthesis, and
       the top has sixteen chains.
     - First synthesis of the top: 38,876 cells, now the corrected planned size.
       The top's sixteen chains are stitched, and their shift simulation waits
       for the routed top
   * - R13
     - A registered ``scan_en`` either shifts chain data onto the enables or
       hides the mode constant, so functional timing sees scan paths.
     - minor
     - ``scan_en`` is not registered. It is buffered and set constant at the
       ports of both levels in each mode.
     - Scan shift through the bank's eight chains and the top's 48 (its own
       sixteen and the partitions' 32) on each level's final database
       (``make bank-scan-shift``, ``make top-scan-shift``, with ``make
       scan-probe`` failing both on a cut link) and both levels' sign-off
       timing in both modes pass (release 1.3's run, runs/release_5.rst)
   * - R14
     - With ``STAGE_ENTRIES`` set only in the bank, a build at 32 entries
       hands out entries that the bank does not have.
     - minor
     - One header defines ``STAGE_ENTRIES`` for both levels.
     - ``make bench-entries32``: every bench run at 32 entries passes
   * - C1
     - A port's line in an idle bank returns before its earlier line from a
       busy bank. The port drops it and replays, and the replay can wait at
       the busy bank indefinitely.
     - serious
     - Bank reads are fixed-latency slots arbitrated in the top, so a
       port's lines return in request order. After a drop the port waits
       until all earlier requests have returned.
     - ``+test=cases``, four ports reading bank 0 while port 0's next line
       is in idle bank 1, checked for no drop, no hang and one delivery
       each (passes)
   * - C2
     - A release that reaches the bank late can free an entry after the top
       has already given it to a new line, so the new line is lost.
     - serious
     - Each bank has four release lanes, and the top returns the entry to
       its free list in the cycle the release is sent, so a new line is
       written after the release.
     - ``+test=cases``, a full bank with a push waiting while four consumers
       take last beats from it in one cycle (passes)
   * - C3
     - A producer that pauses after beat 0 holds the bank it was granted,
       so other producers' lines to that bank wait for as long as it
       pauses.
     - serious
     - A line is granted only when its beat 1 is in the three-beat port
       buffer.
     - ``+test=cases``, producer 0 pausing 20 cycles after beat 0 while
       producer 1's line to the same bank is forwarded within 16 cycles (passes)
   * - C4
     - A snoop for a consumer's miss that arrives just after the delivery
       gets MISS, and the memory fill that follows overwrites the newer
       delivered line in the L2.
     - serious
     - A delivery closes the consumer's outstanding miss, and the L2
       discards a later memory fill for it. A snoop after the release gets
       MISS.
     - Message model, ``+test=snoop_life`` with a snoop in each cycle
       around the release (passes)
   * - C5
     - A reset cannot both end within a bound and wait for an L2 that holds
       ready low to take a delivery.
     - serious
     - The reset is applied at the end of the quiesce window whatever the
       state of ready. A delivery beat 0 always starts a new line, and the
       L2 discards a half-received line.
     - ``+test=reset`` with ready held low through the reset (passes)

The review also recomputed the following and found them sound: the rate of
two lines per cycle each way, the one-entry descriptor write buffer, the
50-bit descriptor, the one-cycle match of 64 entries (about 830 ps of
960 ps at SS), the snoop router path (about 775 ps), the macro read and
write timing, the insertion delay (about 430 to 510 ps), the OCV between
partition port registers and top flops, the tap symmetry in all four
orientations, the die arithmetic and the pin counts. These figures are
estimates made by hand, and the macro figures rest on the typical-only SRAM
model. Both levels' routed timing at release 1.2's run meets at SS, TT and FF
(lfc_bank_signoff_16, lfc_top_signoff_16); those paths were not compared one
by one with the estimates above.
