Design review
=============

The plan was reviewed against the Saloon-HMC block implementation
specification before any design work, by working concrete cases through it.
Findings R1 to R10 come from the first reading and S1 to S5 from a second
reading of the fixed plan. Every finding was fixed in the hit concentrator
plan before the RTL was written, and each has its test. Testbench runs are
named by their ``+test`` value, and layout checks by their make target.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 8 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - R1
     - Eight links in class 0 at a hit a tick and 60 slots. The frame ends
       after bin 7 with about 24 hits a link left in the FIFOs, window N+1
       queues behind them and window N+4 overwrites a quarter still being
       read.
     - serious
     - Cut bin B found at close, boundary readouts stop after bin B, the rest
       of bin B is discarded, a class that starts at R = 0 is skipped.
     - fixed
     - ``workload``, ``workload`` at 63 slots and 87.5 MHz, ``budget``
   * - R2
     - One link wins 28 times in a row. Its credit loop of 9 to 11 cycles
       exceeds 8 FIFO entries, the merge waits inside the frame, and the bin
       sort makes read-to-pin 9 stages.
     - serious
     - One transport stage, which keeps read-to-pin within 8 cycles, and a
       prefetch FIFO of the credit loop plus one (8 + 1 entries).
     - fixed
     - ``one_link`` (one link wins all 48 picks of each of its frames,
       frames back to back, no merge wait), ``make targets``
       (read-to-pin stages)
   * - R3
     - First entries reach two empty links at one edge. Each is compared with
       the other's old empty head and both win.
     - serious
     - Every pair compared on the heads after the edge, from registered
       inputs.
     - fixed
     - ``first_entries``, ``random``
   * - R4
     - Link 4 moves from class 1 to class 0 before window N is read, and the
       frame holds 70 hits.
     - serious
     - SLOTS and CLASS latched at each close, a write taking effect at the
       next close.
     - fixed
     - ``budget``, ``random``
   * - R5
     - Time sync at tick 10 of window 37. The Gray-coded window number jumps
       and window 26 can be sampled, and windows 36 and 37 never close.
     - serious
     - Window opens sent by request and acknowledge with held fields and a
       resync flag, open windows closed in order at a resync.
     - fixed
     - ``time_sync``, ``reset_alone``
   * - R6
     - ``fabric_rst_n`` falls 0.3 ns before the core edge that loads a
       register write, which takes a mix of old and cleared bits.
     - serious
     - Partner resets synchronized on the partner's clock, toggles and held
       fields not cleared by a partner's reset.
     - fixed
     - ``reset_alone``, ``reset_min``
   * - R7
     - The port 1 address pins lie in three places on the SRAM, and their
       0.04 ns transition limit is met by no cell.
     - serious
     - An address register copy by each pin group, the view used without the
       limit, a constrained transition and strong drivers at the pins.
     - fixed
     - ``make signoff-timing`` (slack and electrical at the SRAM pins)
   * - R8
     - With taps counted and 0.7 mm\ :sup:`2` of cells, the first outline is
       at 54% utilization.
     - serious
     - Outline computed from the first synthesis with taps counted.
     - fixed
     - ``make ci-flow`` (floorplan utilization with taps),
       ``make targets``
   * - R9
     - A hit captured two ticks before a window step is judged against a
       window that depends on the clock phase.
     - minor
     - Each hit tagged at capture and judged against its tag, a fixed drain
       time D before each close.
     - fixed
     - ``random``
   * - R10
     - 11.905 ns is longer than the 84.0 MHz period and 11.429 ns longer
       than the 87.5 MHz period.
     - minor
     - Periods of 11.904 ns, 23.623 ns and 11.428 ns.
     - fixed
     - ``make signoff-timing`` (clocks and constraints against the
       specification's periods)
   * - S1
     - During the drain a hit of window W+2's first tick reaches the filter
       before window W closes. Three windows are live with two seen bitmaps,
       and a quarter chosen from a lagging close count.
     - serious
     - One seen bitmap per ring quarter, the quarter taken from the tag's
       2-bit sequence.
     - fixed
     - ``workload``, ``random``
   * - S2
     - 60 slots, link 0 in class 0 with hits in bins 0 to 19, links 1 to 7
       in class 1 in every bin, R = 40 and B = 5. Ending the frame when R
       reaches zero loses link 0's hits in bins 6 to 19.
     - serious
     - Boundary heads excluded once R hits are sent, their leftovers
       discarded in parallel, the trailer sent when every link has finished.
     - fixed
     - ``budget``
   * - S3
     - A core reset alone clears the acknowledge toggle but not the request,
       so the last register write is replayed or the next one is lost.
     - serious
     - Request synchronizers one stage deeper than the reset synchronizers,
       the acknowledge following the request during either reset, ERROR
       while the core reset is seen.
     - fixed
     - ``reset_alone``, ``reset_min``, ``ahb``
   * - S4
     - A time sync early in a window finds all four quarters in use (two
       windows closing, one being read, one waiting to be cleared).
     - serious
     - Time sync accepted only on tick 0 and ticks 12 to 31, and four blank
       windows after every resync.
     - fixed
     - ``time_sync``, ``sync_breach``
   * - S5
     - An offset wraps a hit of the first window after a resync into window
       63, a previous window that was never opened, and it is accepted.
     - serious
     - ``prev_ok`` in the capture tag, and such hits counted as CLOSED.
     - fixed
     - ``time_sync``


Release 1.1
-----------

The release 1.1 change, which drops the frame of a close that finds the
frame descriptor queue full, was reviewed in the same way, by working cases
through the Saloon-HMC block implementation specification, the hit
concentrator plan and the hit concentrator interface specification. Findings
Q1 to Q9 were fixed in the plan, the interface specification and the
integration notes, with no change of the RTL. The last column names the run
that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 8 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - Q1
     - A resync closes windows W-1 and W, and every window that a burst of
       resyncs opens is numbered 0. The close time of window N, counted
       from tick 0 of window N + 2, names no edge for these windows.
     - serious
     - Close time counted from tick 0 of the window whose open closes the
       window: normally the second one opened after it, and for the windows
       that a resync closes, the window that the resync opens. The newer of
       two windows closed by one resync closes a cycle later.
     - fixed
     - ``sync_sweep`` (every frame compared with the model)
   * - Q2
     - At 87.5 MHz with 63 slots, time syncs on tick 12 of a loaded window
       and 44 and 88 ticks later put four descriptors in the queue without
       a drop, although the plan said that the 24-tick rule keeps one entry
       spare.
     - serious
     - The plan says that the rule kept the queue from overflowing in every
       pattern run and that four descriptors can be queued. The claim of a
       spare entry is removed.
     - fixed
     - ``sync_sweep`` (44-tick pattern at both clocks, three queued in
       its timing)
   * - Q3
     - A board keeps its time syncs 24 ticks apart and pulses ``exp_rst_n``
       between them. Each release is a resync, so resyncs come 12 ticks
       apart and frames can be dropped.
     - serious
     - The spacing rule covers every resync. A release of ``exp_rst_n``
       counts as a pulse from its rise to the fourth ``exp_clk`` edge after
       it.
     - fixed
     - ``sync_sweep`` (``exp_rst_n`` bursts)
   * - Q4
     - The specification did not say which frames a burst can drop. Within
       the SLOTS limit a loaded window is judged about 309 core cycles or
       more after the last resync, when only blank frames wait, so only
       blank windows are dropped. Above the limit (61 to 63 at 84.0 MHz)
       the output falls behind under full load.
     - serious
     - The specification and the plan say that only blank windows are
       dropped within the limit. Above it the frames stay unspecified, and
       no claim of correct frames is made, because hits are counted CLOSED
       while their quarter is unread and a loaded window can close on a
       quarter that has not been read out.
     - fixed
     - ``sync_sweep`` (blank drops), ``make queue-fix-injection`` (loaded
       drops by error injection)
   * - Q5
     - A receiver sees a sequence gap. It cannot name the lost windows when
       a resync lies inside the gap, takes the restart at 0 after a
       ``core_clk`` reset for a gap, and cannot split a link's BUDGET into
       budget cuts and drops.
     - serious
     - These limits are stated in the specification and the integration
       notes, with the receiver told to learn of resets from the board.
       No RTL change.
     - fixed
     - ``sync_sweep`` (sequence gaps checked against the model)
   * - Q6
     - The table of release 1.0 spacing runs gives 1,280 runs at 23 to 29
       ticks. Four spacings with random load (280 runs each) and three
       without (40 each) make 1,240.
     - serious
     - Row corrected. The other rows were recomputed from the stated
       method and are right.
     - fixed
     - no run (a count of past runs)
   * - Q7
     - BUDGET is added "when the frame is built", which gives no cycle
       against the ports, so a read near the end of a frame cannot be
       checked.
     - minor
     - A frame's increment is made in the cycle of its trailer word, so
       the counter holds it from the cycle with ``out_end`` = 1. A drop's
       increment is made 8 core cycles after the window's close.
     - fixed
     - ``budget``, ``sync_sweep`` (counter values, not the cycle)
   * - Q8
     - "At least 24 ticks from the last tick of one pulse to the first tick
       of the next" can be read as 24 idle ticks between the pulses or as
       pulses that start 24 ticks after the previous one ends.
     - minor
     - The next pulse starts at least 24 ticks after the last tick of the
       previous one, so accepted resyncs are at least 24 ticks apart, the
       spacing that the runs use.
     - fixed
     - ``sync_breach``, ``sync_sweep``
   * - Q9
     - The plan did not give the tick on which ``sync_overflow`` raises
       ``time_sync``, and whether release 1.0 overflows depends on that
       phase.
     - minor
     - The plan states that ``time_sync`` rises on tick 12 of a loaded
       window, as the testbench sets it.
     - fixed
     - ``sync_overflow`` (``make sync-overflow`` on release 1.0)

Release 1.2
-----------

The power plan of release 1.2 (section Release 1.2 power plan of the hit
concentrator plan) was read by a reviewer who had only the Saloon-HMC block
implementation specification, the plan and the hit concentrator interface
specification, and who looked for what inferred clock gates break. Findings
P1 to P15 are below, with the change that followed and the check or run
that covers each. Sign-off checks are named by their group.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 8 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - P1
     - A gate's clock arrives ahead of its flops', so its enable has less
       of the period than a flop's data, and synthesis, which times ideal
       clocks, cannot see that. A base that passes at 11.904 ns can then
       leave enables late at 11.428 ns, where stepping B may only resize
       and buffer.
     - serious
     - The flow repairs release 1.2 at 11.428 ns, so the base is built for
       stepping B's clock, gate enables included. The round then starts at
       a positive slack.
     - fixed
     - ``slack`` of both release 1.2 configurations (worst enable setup
       +1.668 ns at 11.904 ns and +1.192 ns at 11.428 ns, from
       ``scripts/gate_slacks.py``), the stepping B round's start figures
   * - P2
     - The flow sizes the die from the netlist at 48%, so a smaller
       netlist moves the die and every pin. A fixed die instead drops the
       utilization under 48%.
     - serious
     - The outline is set to release 1.1's, and every pin copies its shape
       from release 1.0's layout. The utilization at the floorplan is
       46.3%, under the 48% start, and the checks take a kept die in place
       of the utilization band.
     - fixed
     - ``frozen`` (pins, pin order, outline against release 1.1),
       ``make low-power-ci-flow``, ``make low-power-targets``
   * - P3
     - The tree figures of the plan did not fit together: a gate 2 ns up
       the tree needs a subtree of its own, which 3,062 cells and one more
       level cannot give.
     - moderate
     - The plan gives measured trees instead. A gate behind a ring buffer's
       gate made the tree 0.9 ns later, so no gate is inferred behind
       another.
     - fixed
     - the flow's clock report (cells and gates of each clock),
       ``make low-power-targets`` (insertion at ss), ``clocks``
   * - P4
     - Release 1.1 put ``drop_pending`` on the free core clock so that its
       long nets end at flop inputs; a gate on it would end them at an
       enable pin with less time.
     - moderate
     - None needed: synthesis gave ``drop_pending`` and
       ``close_sequence`` no gate (0 of 32 and 0 of 8 bits). The merge
       queue and ``queue_sequence`` are gated.
     - no fault
     - the synthesized netlist, ``slack``
   * - P5
     - Chains stitched by location hop between gated and free branches,
       where the shared clock path is short, and the flow repairs hold in
       the functional mode only.
     - serious
     - Hold in shift mode is left to the sign-off at ff; a miss there
       would need hold repair in shift mode.
     - checked
     - ``slack`` (shift mode, ff_n40C_1v95: +0.083 ns, the same hit input
       path as in func); ``make low-power-scan-flush`` shifts every chain
       but without delays
   * - P6
     - Hold at a gate's enable: a launch on a free branch can reach a gate
       that stands only a level up while its latch is open.
     - moderate
     - The gates' hold checks are timed with every other endpoint.
     - checked
     - ``slack`` (func mode, ff_n40C_1v95: worst enable hold +0.380 ns)
   * - P7
     - The proofs hold ``scan_enable`` at 0, and the scan flush drives
       ``scan_mode`` and ``scan_enable`` together, so neither sees a test
       enable left tied or on the wrong control. Capture mode is proved
       nowhere. The plan still said that ``scan_mode`` opens every gate.
     - moderate
     - The flow checks hold every gate's test enable to ``scan_enable`` or
       ``scan_mode`` through buffers and inverter pairs (733 gates), with a
       self-test that ties one low. The plan states which control opens
       which gates. A capture test of every gate's enable (scan state and
       inputs free, ``scan_enable`` 0, ``scan_mode`` 1, one capture edge,
       each question to an SMT solver over the enable's cone and the next
       state of the flops behind the gate) finds both stuck-at faults of
       1,266 of the 1,346 inferred gates' enables detected and the other 80
       redundant: the event counters' gates stuck open, whose counters hold
       without them, so no logic test can find them (they would cost power
       only). The RTL's own nine gates (ring buffers and framer) take
       ``scan_mode`` and stand open at every capture edge, so their enables
       are not tested in capture; they are allowed by name and listed open.
       No ATPG of the rest of the logic was run.
     - fixed; the RTL gates' enables untested in capture
     - ``make low-power-ci-flow``, ``make check-selftest``
       (``tied_gate_test_enable``), ``make low-power-capture`` on both 1.2
       layouts, ``make low-power-capture-selftest`` (one inferred gate's
       test enable on ``scan_mode`` fails)
   * - P8
     - Power from RTL activity would leave the inferred gates' clock nets
       unannotated or at the full clock rate.
     - serious if so
     - None needed: the sign-off simulates the final netlist on the
       workload and annotates every pin.
     - no fault
     - ``power`` (annotated: 100% of 315,455 pins)
   * - P9
     - Nothing keeps gates off ``exp_clk`` and ``fabric_clk``: the hit FIFO
       words and the AHB-Lite fields could be gated, with their own tree and
       hold issues.
     - minor
     - Synthesis left the hit FIFO words ungated (their enable comes from
       the core reset's synchronizer on ``exp_clk``) and gated one field on
       ``fabric_clk``; ``exp_clk`` has no inferred gate.
     - checked
     - the flow's clock report, ``slack`` and ``clocks`` in both modes
   * - P10
     - With ``scan_mode`` held at 0 each clear comes from its synchronizer
       and is timed, so the stated cause of the synthesis constraints did
       not follow; they also time the resets as synchronous inputs.
     - minor
     - The plan gives the cause seen: synthesis keeps the bypass that case
       analysis switches off, so the clears reach the reset ports. The
       added timing is in synthesis alone; layout and sign-off keep the
       constraints.
     - fixed
     - the synthesis log (gates before and after), ``rtl``, ``equiv``
   * - P11
     - If the core decoded writes from the fabric-side address, gate
       enables would take an input from another clock.
     - serious if so
     - None needed: the register file decodes its own copies of address,
       write and data, captured on the synchronized request edge, so every
       gate enable there is on ``core_clk``.
     - no fault
     - ``crossings``, ``slack``
   * - P12
     - A later clock insertion moves the block's output and input windows
       against its clock pin.
     - moderate
     - The budgets count from the mean clock arrival, as before. The
       integration notes tell the integrator to time with release 1.2's
       models, which carry the new arrival.
     - fixed
     - ``sdc``, ``constrained``, ``make handoff`` (timing models read
       back)
   * - P13
     - The estimate charged 2 mW for the gates against the plan's own
       3.9 uW a pin (2.7 mW), took the event counters as idle, and gave no
       margin for enables kept as multiplexers.
     - minor
     - The estimate is corrected. The measured figures supersede it.
     - fixed
     - ``power`` of both configurations
   * - P14
     - The SRAM input driver lever is 0.2 mW a link, 1.6 mW for eight, at
       a write rate that the workload exceeds.
     - minor
     - The estimate is corrected; the lever stays untaken, with its
       distances measured.
     - fixed
     - ``make low-power-targets`` (driver distance)
   * - P15
     - The slew target covered flop clock pins at typical, while gates add
       clock pins and outputs that can be slow at ss.
     - minor
     - The slew of every pin at every corner is the sign-off's electrical
       check; the clock pins' slew at typical is the clocks check.
     - checked
     - ``electrical``, ``clocks``


Release 1.3
-----------

The compact floorplan (section Release 1.3 compact floorplan of the hit
concentrator plan) was read by a reviewer who had only the Saloon-HMC block
implementation specification, the plan and the hit concentrator interface
specification, and who looked for what the smaller die breaks. Findings C1
to C11 are below. Sign-off checks are named by their group, and the runs by
the record Release 1.3 compact layout and sign-off in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 8 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - C1
     - The specification's outline starts at 48% utilization, and the
       compact die starts at 55.0%, since no die within the 4,348,900 um2
       goal can hold release 1.2's netlist at 48%.
     - serious
     - The release 1.3 limits hold the die goal, and the floorplan check
       holds the die to it and reports the utilization. The conflict with
       the 48% rule stands in ``signoff/pending``.
     - listed
     - ``make compact-ci-flow``, ``goals``
   * - C2
     - No timing was shown for the chosen layout at 11.428 ns, and the
       SRAM columns span only 4.5% less than in release 1.2, so the read
       path, the transport to the merge and the frame output keep their
       length while the middle channel is denser.
     - serious
     - The flow repairs at 11.428 ns as in release 1.2. The layout is
       judged by the whole sign-offs at both periods: setup +1.444 ns at ss
       in the base (the merge into the framer's CRC) and +0.968 ns in
       stepping B.
     - checked
     - ``slack`` and ``constrained`` of both configurations
   * - C3
     - The east strip (207.9 um) lies under its own 70% width (217.5 um),
       and layout 2's worst spot is there.
     - moderate
     - A fifth layout took 10 um from the west strip for the east strip.
       It overflowed by 176 tracks, 63 of them in the east strip, against
       72 for layout 2, which stays.
     - tried
     - layout 5 in the record, ``make compact-congestion-map``
   * - C4
     - The widths come from release 1.2's demand, which layouts 1 and 3
       show does not predict release 1.3's, and capacity does not scale
       with width where the SRAM rings take a fixed share of a gap.
     - moderate
     - The demand was measured again on layout 2's own routed layout, the
       width derivation now says how it counts tracks, and detailed
       routing's violation count is given.
     - checked
     - ``scripts/channel_demand.py`` on the release layout, the route
       stage's detailed routing report (0 violations), ``routing``
   * - C5
     - The insertion target is missed in every layout (3.62 to 4.25 ns at
       ss), and the tree builder's spread between near placements is as
       large as any difference between the layouts. The clock-pin slew
       target covers the typical corner alone.
     - moderate
     - The miss is listed with its figure. The experiment with gate copies
       is recorded with its spread. The slew of every pin at every corner
       is the sign-off's electrical check.
     - listed
     - ``clocks``, ``electrical``, the tree builder's report
   * - C6
     - The frame output's budget of 40% of the core period counts from the
       mean clock arrival, which lies 4 ns after the port edge at ss, and a
       new chip top changes the wire to the serializer.
     - moderate
     - The port budgets are judged as in release 1.2, from the mean
       arrival. The integration notes give the new pin places, the arrival
       to shift by (3.992 ns at ss in the base) and the load the budgets
       assume.
     - checked
     - ``constrained`` and ``clocks`` (port skew of ``core_clk`` 0.072 ns
       at ss), hit concentrator
       integration notes, section Port budgets
   * - C7
     - Shorter wires and gated SRAM clocks put hold at ff at risk, at the
       SRAM inputs and between scan neighbours on different gated
       branches.
     - moderate
     - The flow repairs hold at both corners with a 0.15 ns margin, as in
       release 1.2. Hold at ff is +0.105 ns in the base (a hit link input
       into its capture flop) and +0.105 ns in stepping B, in both modes.
     - checked
     - ``slack`` (hold at ff in ``func`` and ``shift``)
   * - C8
     - The cell density in the channels rises by about 30%, and the room
       for stepping B's repair is not derived.
     - minor
     - Stepping B's round on the routed 1.3 base is the measure. It found
       nothing to repair and touched none of the 80,283 instances.
     - checked
     - ``make compact-touch``, ``slack`` of stepping B
   * - C9
     - The drop estimate of release 1.3 was compared with release 1.2's
       sign-off, which reads the routed layout with the workload's
       activity.
     - minor
     - The plan now compares the flow's estimate on both placed designs
       (0.52% and 0.48%). The sign-off reads 0.28% on release 1.3's routed
       base, against 0.32% on release 1.2's.
     - checked
     - ``ir``
   * - C10
     - The east pins stand at exactly the least pitch, the north pins reach
       20 um from the corners, and the pins of link 4 might leave its SRAM's
       span.
     - minor
     - The floorplan check holds each link's pins under or beside its SRAM
       and every pin in release 1.2's order; the AHB-Lite count in the plan
       is corrected.
     - checked
     - ``make compact-ci-flow``, ``routing``
   * - C11
     - The chains are stitched anew by location and chain 6 spans the hit
       FIFOs of all eight links.
     - minor
     - The chain checks and the scan flush run on both 1.3 layouts.
     - checked
     - ``make compact-ci-flow`` (eight chains, none across a clock),
       ``make compact-scan-flush``, ``slack`` (hold in ``shift``)


Release 1.4
-----------

The spare plan (section Release 1.4 spare cells of the hit concentrator
plan) was read by a reviewer who had only the Saloon-HMC block
implementation specification, the plan and the hit concentrator interface
specification, and who worked each foreseen change through the nearest
islands. Findings D1 to D25 are below. The trial is ``scripts/spare_trial.tcl``,
which makes both foreseen changes on a copy of the routed release 1.4
database with its spares alone, and the record is Release 1.4 spare cells and
sign-off in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 8 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - D1
     - The plan gave no x of a clock pin or island, so no wire of the
       gated port could be measured.
     - gap
     - The plan gives every island's centre and the clock and chip select
       pins of each port.
     - fixed
     - Plan section Islands, ``make spare-count`` (each spare within 60 um
       of its island's centre)
   * - D2
     - The chip select branch to the new inverter had no length, and its
       diodes no place.
     - serious
     - The chip select pin lies 56 um (port 0) and 44 um (port 1) from the
       clock pin, the inverter taps the net at the SRAM pin, and the kit's
       diodes stand in the island.
     - fixed
     - Plan section Foreseen changes, the trial (wire lengths, antenna)
   * - D3
     - The 16 new gates' test enable joins had no leaf, distance or load.
     - gap
     - The nearest ``scan_enable`` pin is 4.6 to 21.5 um from each new gate
       on release 1.3's layout.
     - fixed
     - ``make spare-study``, the trial
   * - D4
     - The test enable moves were measured on release 1.3, and the buffered
       joins' slews were those of direct wires.
     - gap
     - The trial makes the moves on release 1.4's database. There every gate
       has a leaf within 17 um and joins it directly, and the trial reports
       each wire and slew.
     - checked
     - The trial
   * - D5
     - Setup gain and loss at the SRAM disagree, so the gate's rise and fall
       delays may differ.
     - gap
     - The study and the trial give the rising edge's delay and time the
       gated ports at ss and ff. The falling edge and the pulse widths at
       the gated pins were not timed.
     - open
     - The next release's ``slack`` and ``clocks``
   * - D6
     - Limits and uncertainty of the study's slacks were not stated.
     - gap
     - The plan states them once (5% OCV, 0.35 and 0.05 ns of uncertainty,
       limit 0, and 0.05 ns kept at ff).
     - fixed
     - Plan section Gated SRAM clocks
   * - D7
     - Hold at ss and in shift mode was not given.
     - gap
     - The trial times hold at ff in the functional mode only. Hold at ss
       and in shift mode is left to the sign-off of the release that makes
       the change.
     - open
     - The next release's ``slack``
   * - D8
     - The delay cell for link 5's port 1 named no pin, may stand far from
       it and may drive the pin itself.
     - serious
     - On release 1.4's layout the trial gates all 16 ports and no input
       falls below 0.05 ns of hold at ff (least 0.063 ns, link 2's port 0),
       so no delay cell is needed. Where one is, the trial takes the free
       delay cell that adds the least wire and puts it ahead of the pin's
       driver, as it did for link 3's port 1 on an earlier layout.
     - checked
     - The trial
   * - D9
     - Stepping B of the compact die with spares was not placed in the plan,
       and resizing would change base layers.
     - gap
     - Stepping B comes with the next release as a metal-only round, with
       spare buffers and delay cells alone.
     - fixed
     - Plan section Metal-only changes
   * - D10
     - The clock targets after the SRAM gating were not checked.
     - gap
     - The trial reports each gated pin's arrival and the new clock nets'
       slews.
     - checked
     - The trial
   * - D11
     - The read's half cycle, the gating check, the read-to-pin count and
       the test enables' modes check out.
     - note
     -
     - checked
     - Plan section Gated SRAM clocks
   * - D12
     - The antenna case of each new wire could not be closed from the plan.
     - gap
     - The trial routes every new wire and runs the antenna check.
     - checked
     - The trial (``check_antennas``)
   * - D13
     - Islands stood in the gap columns near the channel mouths.
     - serious
     - The merge grid moved east of the gap 2/3 and 6/7 column. The
       overflow near each island is counted on every layout.
     - fixed
     - ``make spare-map`` (overflow within 40 um of an island)
   * - D14
     - The islands' pin density and the middle channel's load were not
       assessed.
     - gap
     - Each layout is judged by the congestion map and the overflow near
       the islands.
     - checked
     - ``make spare-congestion-map``, ``make spare-map``
   * - D15
     - The islands take the room kept by the merge and the SRAM capture for
       stepping B.
     - minor
     - Stepping B of the compact die with spares is a metal-only round of
       the next release, which needs no placement room.
     - fixed
     - Plan section Metal-only changes
   * - D16
     - The reserve held 130 buffers against the queue fix's 193.
     - serious
     - Each kit holds two ``buf_4`` and two ``inv_2``, 219 buffers against
       146 needed with the inverter pairs taken as buffers.
     - fixed
     - ``make spare-count``
   * - D17
     - The reserve did not cover the queue fix where it stood, by the merge.
     - serious
     - The merge islands hold three kits each. The 20 kits within 400 um of
       the merge hold its 40 new flops, and the 36 within 700 um hold 108
       of its 112 XOR.
     - fixed
     - Plan section Reserve
   * - D18
     - The class counts did not add up to the patch and the inverters for
       inverted inputs were not counted.
     - minor
     - The table gives the patch by class (618 cells) with the 81 inverted
       inputs.
     - fixed
     - Plan section Reserve
   * - D19
     - How a fix uses a spare flop was not described, and no check held
       full scan.
     - gap
     - The plan gives the steps, and the floorplan check now fails on a
       flop that is neither in a chain nor a tied spare.
     - fixed
     - ``make spare-ci-flow``, ``make spare-floorplan-selftest``
   * - D20
     - The power margin had no source and no layout was judged by it.
     - serious
     - The plan gives the goal's source, and section Release 1.4 layouts
       judges each layout by the sign-off's power.
     - fixed
     - ``power`` on each layout, ``goals``
   * - D21
     - The 8.7 mW of idle SRAM clock edges disagrees with the power plan's
       bound of 6 mW for port gates.
     - minor
     - The 8.7 mW is release 1.3's record at the workload, the 6 mW a bound
       from release 1.1's Liberty power. The change's own saving is
       measured when it is made.
     - open
     - The next release's ``power``
   * - D22
     - Figures in the text contradicted the tables.
     - minor
     - Corrected.
     - fixed
     - Plan section Release 1.4 spare cells
   * - D23
     - Neither foreseen change was shown to work end to end.
     - serious
     - The trial makes both on the routed database, routes and extracts
       them, and times them at ss and ff, with the router's and the antenna
       checks clean. The sign-off's antenna and routing checks passed on an
       earlier layout's trial, and no whole sign-off of a trial was run.
     - checked
     - The trial
   * - D24
     - The counts add up.
     - note
     -
     - checked
     - ``make spare-count``
   * - D25
     - Wording: island y ranges, unused gate kit clock gate, dead
       ``scan_mode`` buffers, cell names.
     - minor
     - The plan says what each kit cell is for and that the moved gates'
       ``scan_mode`` buffers are left without loads.
     - fixed
     - Plan section Foreseen changes


Release 1.5
-----------

The quarter sweep (section Release 1.5 quarter sweep of the hit concentrator
plan) was read by a reviewer who had only the Saloon-HMC block
implementation specification, the plan, the hit concentrator interface
specification and the RTL. The reviewer worked both resets at every phase
around a window open and a resync, both together, time syncs closer than the
spacing rule, a resync during blank windows, a dropped window and a quarter
release during a sweep, late hits of the window before, power-up, and the
metal-only change's functions. No case was found in which the sweep sends a
hit in the wrong frame, loses a hit that must be sent, or clears a quarter
whose hits must still be sent. Findings E1 to E3 concern the documents and
the test.

The one-cycle sweep that replaced it was read again with the same
documents. The reading worked both resets, time syncs, a drop or release in
the sweep cycle, the length of the single open window state (at least 17
cycles) and the reset release, and ran ten testbench tests with extra
checks that no quarter that is not closed holds a hit after the sweep. No
functional fault was found. Finding E4 concerns the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 8 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - E1
     - A reset 5 ns after the second edge after tick 0 of a window lets a
       second hit of the absorbed window on the same channel pass the hit
       FIFO, and it counts DUPLICATE, against the interface
       specification's rule of that time, that such a hit counts STORED or
       CLOSED. A late hit of the window before is sent in
       that window's frame.
     - minor
     - The interface specification (section Resets) counts such a hit by
       the rules of section Hit acceptance and says that a late hit of the
       window before is sent in its frame. The test adds late hits and hits
       on other channels at the two edges after the open. The model leaves
       the count of a second hit on one channel next to a reset open, so
       that case is not tested.
     - fixed
     - ``absorbed_open``
   * - E2
     - Both resets released together, with the exp side seeing the core
       release after window 0 opens: window 0 is dropped and the resync is
       window 1, against "window 0 with a resync".
     - minor
     - The interface specification says which window opens with the
       resync in that case and that its number is order free.
     - fixed
     - ``reset_min`` (the model takes the case as uncertain)
   * - E3
     - The plan called an ``exp_clk`` reset within 4 ticks of a window open
       not specified, while the interface specification now gives its
       outcome. The test's resets all fell where the open is absorbed.
     - minor
     - The plan says that the testbench's model cannot judge such a reset,
       and the test marks the window's frame optional and reaches resets up
       to 90 ns after the open, where the open is taken.
     - fixed
     - ``absorbed_open``
   * - E4
     - The release notes, the integration notes, the plan's metal-only
       change and this section still described the continuous sweep and its
       power.
     - minor
     - Each now describes the one-cycle sweep, its two spare flops and its
       power.
     - fixed
     - none (documents)
