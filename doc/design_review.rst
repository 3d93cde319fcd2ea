Marmolada-CAE design review
===========================

Before design work the plan was checked by working concrete cases through it and recomputing its budgets.
Each finding below changed the plan, and the table names the bench test or the implementation run that covers it.
Bench tests are runs of the top-level testbench (``tb/cae_tb.sv``), named by their ``+test=`` argument, and each prints ``TEST`` followed by the case name.
Implementation runs are named as in the table of implementation runs and cited by the title of their record (runs, Implementation runs).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A busy event a few ns after slot event k finds no arm to drop; the arm lands later and fires at the next idle boundary with AIFS not counted.
     - high
     - The PHY side counts busy events and tags every event with the count. An arm carries the count it was computed from, and a stale arm is discarded and reported.
     - bench ``+test=arm_race``, case ``review1_busy_overtakes_arm``
   * - 2
     - A queue-manager write and a builder read of one status bank in one cycle lose one access; a software status write never reaches the status bank.
     - medium
     - Fixed arbiter per status bank (builder read first, writes held in the skid buffer); software status accesses use the same path.
     - bench ``+test=collisions``, case ``review2_status_bank_users``
   * - 3
     - Lane update queues overflow at the end of a loaded sweep, because the full flag arrives late from 270 um away.
     - medium
     - Per-producer ready at each lane, entries kept for reloads, and credits in ``u_status`` sized for the round trip.
     - bench ``+test=queues``, case ``review3_queue_overflow``
   * - 4
     - A ledger that opens on TX start refuses or never charges a set built about 8 us earlier.
     - medium
     - The ledger opens at the arm, charges each descriptor as it is accepted and refunds a discarded arm or a failed start. A set is sent only while the ledger is open.
     - bench ``+test=ledger``, case ``review4_ledger_opens_at_arm``
   * - 5
     - A ``clk_cfg`` request held for two ``clk_core`` cycles is taken twice, and a one-cycle ``clk_core`` event is gone before ``clk_cfg`` samples it.
     - medium
     - Every transfer is qualified by ``cfg_take``, the divider phase registered in ``clk_core``. Counters run in ``clk_core``.
     - bench ``+test=collisions``, case ``review5_cfg_core_handshake``
   * - 6
     - The ``clk_cfg`` phase after reset was left to chance, so an AXI4-Lite master on the other phase loses 1.25 ns.
     - high
     - The divider runs during core reset, ``cfg_rst_n`` follows ``core_rst_n``, and ``cfg_phase`` leaves the block.
     - bench ``+test=resets``, case ``review6_cfg_phase``, and signoff-7, which times the AXI4-Lite ports against ``clk_cfg`` in both modes at SS, TT and FF and passes (runs, Full sign-off of the final layout)
   * - 7
     - A stopped link stalls ``qm_ready`` or loses updates, and a TX outcome for it is dropped.
     - high
     - ``u_status`` skips stopped links and refills their contexts on restart; ``u_phyN`` keeps the medium state in ungated registers.
     - bench ``+test=powersave``, case ``review7_stopped_link_updates``
   * - 8
     - Power-save entry acts on a stale idle sample, so a write, an update or a slot event accepted just before the gate closes is lost.
     - high
     - Request and acknowledge: producers stop first and the gate closes only once every issued request has landed.
     - bench ``+test=powersave``, case ``review8_stop_request_timing``
   * - 9
     - The common gate closes with ``desc_valid`` high, so the TX builder takes one descriptor on every edge.
     - high
     - The common gate closes only when the builder holds no list, ``desc_valid`` is low and no TXOP is open.
     - bench ``+test=powersave``, case ``review9_common_gate_descriptor``
   * - 10
     - With ``desc_ready`` low for longer than a slot, the sorter can neither hand off nor clear.
     - medium
     - One list buffer per link in the builder, replaced by a newer list when none of it has been sent.
     - bench ``+test=backpressure``, case ``review10_descriptor_backpressure``, at ``CANDIDATE_DEPTH`` 4 in the bench and 16 in ``make bench-depth16``. Depth 8 is not covered by a test.
   * - 11
     - A stock-like M8 and M9 mesh reads 4.6 to 9% of static drop against the whole 3%.
     - high
     - M8 and M9 sized for at most 0.5 ohm from a pad to the farthest point it feeds, bumps fed over a 16 um pad footprint, the densest mesh over the banks.
     - The run record Static IR drop on the floorplan grid gives the drop per layer over the link0 bank row and the status banks on a legalized copy of a global placement, and 7.1 mV (1.02%) on VDD and 9.8 mV (1.39%) on VSS at an activity of 0.3 with the M8 and M9 mesh at 1.9 um every 6 um. The record has no run on a placed database from the flow. signoff-2, signoff-3, signoff-6 and signoff-7 read 1.10% on VDD and 1.00% on VSS on their final layouts (runs, Full sign-off of the final layout).
   * - 12
     - Enable registers on an early root branch break the 80 ps skew limit.
     - high
     - Enable registers beside the gates but balanced with the leaves.
     - signoff-1 (runs, Second clock tree and routing pass), timed again on its extracted SPEF with ``flow/review_timing.tcl`` one corner a session and with the project's clock check. Enable and divider registers lie with the other ungated sinks at 272 to 350 ps at SS, gate outputs at 138 to 170 ps. Gating setup slack 698 to 779 ps at SS, hold slack 297 to 389 ps at SS and 165 to 227 ps at FF. No run record holds these gating figures. Skew across every region of ``clk_core`` 80.3 ps at SS (68 at TT, 60 at FF) against 80 ps, and insertion 352.7 ps against 350 ps at SS (runs, ECO on the routed database). signoff-2 read 80.4 ps and 353.2 ps. Route-5's extraction met both (59.3 ps, 336.7 ps), signoff-3 missed them again at SS (91.2 ps, 369.0 ps) after the ECO moved leaf buffers to mend clock pin slew (runs, Full sign-off of the closure layout), and signoff-6, with the leaves sized up and moved half way, met both (68.7 ps, 346.3 ps). signoff-6 missed ``clk_cfg`` skew (98.3 ps at SS); after the ECO's third round moved its seven outlying sinks (eco-15), signoff-7 meets every clock target: ``clk_core`` 68.9 ps and 346.8 ps, ``clk_cfg`` 40.2 ps and 363.8 ps at SS (runs, Full sign-off of the final layout).
   * - 13
     - Hold buffers on the shared ``wd_in`` nets eat the read-modify-write margin.
     - medium
     - Hold delay on the flop side of the write-data merge only; update logic held to 730 ps.
     - signoff-1 (runs, Second clock tree and routing pass), timed again on its extracted SPEF with ``flow/review_timing.tcl``, gave ``rd_out`` to ``wd_in`` setup slack 402 ps at SS, worst hold to ``wd_in`` +0.7 ps at FF, and 85 of the 768 ``wd_in`` pins with one hold buffer ahead of them, none with two. The repair placed those buffers after the merge, against the intended fix, but the read-modify-write path keeps its margin. No run record holds these figures, and they rest on the macros' typical timing view.
   * - 14
     - Four MU-EDCA timers counted in slots need 72 bits.
     - medium
     - Timers count in units of 8 TU, 8 bits each, decremented by the sweep after each tick.
     - bench ``+test=mutimer``, case ``review14_mu_timer_expiry``
   * - 15
     - The first outline was over the starting utilization.
     - medium
     - The outline is recomputed from synthesis at 53%.
     - In the run record Own sign-off checks, ``check-utilization`` read 54.51% over the L, taps counted, on the placed database of commit ``1e7f717``. place-7 on the frozen outline placed at 54.6% over the L (runs, Second clock tree and routing pass).

Cases of the second review
--------------------------

These cases were worked through the plan without a run.
Each row says how the design stands and names the bench test that covers the case, with its result on the design as it stands, or says that no test covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 32 40 24

   * - no.
     - case
     - state
     - covered by
   * - 1
     - A station sent from list k-1 early in sweep k is still due in sweep k, because its reload waits for the sweep, and is triggered again from list k.
     - Fixed. A station is pending from its user descriptor until its reload or its set's cancel, and the builder removes every station that was pending during a sweep from that sweep's list. The test covers the list of the sweep during which the set was accepted (used after a discarded arm) and the list of the sweep during which its TX started.
     - bench ``+test=reloads``, case ``second1_pending_station``: passes. On the design before the fix, the set built from list k held the stations of list k-1.
   * - 2
     - An arm discarded after its set was accepted leaves the stations reloaded and their descriptors in the TX builder.
     - Fixed. Reloads wait for TX started, and an arm that ends without a TX after its set's trigger was sent gives a cancel descriptor with the set's number, after the set and ahead of any new set. The test covers a discarded arm, TX not started, and a discard while the users of the set wait for ``desc_ready`` with another link's set queued, once after the trigger was accepted and once with the trigger still shown. A second case ends the arm by a PHY reset placed around the cycle in which the trigger is loaded.
     - bench ``+test=reloads``, cases ``second2_cancel_descriptor`` and ``second2_cancel_at_trigger_load``: pass. On the design before the fix, no cancel was sent and the stations were reloaded.
   * - 3
     - A stop request during a transmission never completes, because the TX outcome is withheld.
     - Handled. The stop only blocks new arms, events keep reaching the link until it is stopped, and the builder discards a stopping link's list. The test requests the stop of link 2 while its arm is outstanding and its set waits on ``desc_``, and answers the TX request with TX started and TX ended before the link stops.
     - bench ``+test=powersave``, case ``review9_common_gate_descriptor``: passes.
   * - 4
     - A PHY reset during a transmission leaves the engine and ledger waiting.
     - Handled. The PHY reset synchronized into ``clk_core`` closes the arm, TX and TXOP as a TX not started. The tests reset the PHY of a link while an arm is outstanding, at 12 offsets after the arming slot event and around the load of a set's trigger. A PHY reset alone between TX started and TX ended is not covered by a test.
     - bench ``+test=resets``, case ``resets_arm_crossing``, and ``+test=reloads``, case ``second2_cancel_at_trigger_load``: pass.
   * - 5
     - A queue-manager update during a power-save refill is overwritten by the older refill copy.
     - Handled: updates keep reaching a refilling link through the same ordered path as the refill. The test sends reports, an association and a disassociation for stations that the refill has passed, while ``PS_STATUS`` still shows the link restarting.
     - bench ``+test=powersave``, case ``second5_refill_update``: passes.
   * - 6
     - MU-EDCA and trigger timers stand still while a link is stopped.
     - Handled: the 8 TU ticks and slot events seen from the stop request on are subtracted at the refill, and a tick that comes while the link is stopping waits for the first sweep after the restart. The slot events are tested with two while stopping and three while stopped, and the ticks with one while stopping and four while stopped.
     - bench ``+test=powersave``, cases ``powersave_entry_exit_link0`` to ``powersave_entry_exit_link2`` and ``powersave_mu_ticks``, and ``+test=mutimer_stop`` (run ``+test=mutimer,mutimer_stop``): all pass.

Weaknesses found after RTL freeze
---------------------------------

Each weakness got a directed bench test, which was run on the RTL as it then stood first.
A failing test is the reason for the RTL change that followed it.
The first four were run on the frozen RTL of commit ``0734875``, and the fifth on release 1.0, whose fix is release 1.1's ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 32 40 24

   * - no.
     - case
     - state
     - covered by
   * - 1
     - A reload pushed while a sweep waits to start lands after the sweep reads its context and is not counted as pending for that sweep, so the station is listed and triggered again.
     - Fixed. A waiting sweep lets the lanes work through their queues until no reload is left in them or in the link's reload register, and starts only then.
     - bench ``+test=reload_wait``: failed on the frozen RTL in 3 of 11 trials (4 errors), passes on the fix.
   * - 2
     - A second set inside one sweep window takes over the link's reload record, and the marks of the first set are lost, so its stations can come back in the next list.
     - Fixed. A new set copies the record's stations and marks into a second group of entries, whose marks count against the coming list and are cleared at the next ``sweep_start``.
     - bench ``+test=reload_sets``: failed on the frozen RTL on all three links (21 errors), passes on the fix. The test needs an extra slot event inside a sweep, which is legal at the ports but may not happen with 9 us slots. Cases ``reload_sets_interleaved1_link0`` to ``reload_sets_interleaved2_link2`` were added after the fix and pass on it. They interleave the keys of the two sets, so that the first set's users meet the copy at list positions 0 and 2 or 1 and 3, and every trial reads back the contexts of the first set's users.
   * - 3
     - A link-register access at an unaligned address answers OKAY, and the interface did not say what it does.
     - Settled without an RTL change. Registers are decoded from address bits 15:2, so an access at byte offset 1, 2 or 3 reaches the register of its word and is answered as the aligned access would be. The interface note (Marmolada-CAE interface, Registers) and the reference model say so.
     - bench ``+test=unaligned`` (run ``+test=collisions,unaligned``): passes on the frozen RTL and on the fix.
   * - 4
     - MU-EDCA ticks during a stop were not tested.
     - Handled as the interface states: a tick while stopping is taken once by the first sweep after the restart, and ticks while stopped are taken from every MU-EDCA timer at the refill, never below 0. A tick during the refill is not tested.
     - bench ``+test=mutimer_stop`` (run ``+test=mutimer,mutimer_stop``): passes on the frozen RTL and on the fix.
   * - 5
     - The last descriptor of a set, accepted in the same cycle as the next arm, is charged to the new TXOP, because the charge enable clears one cycle after the arm, so the next trigger would carry the TXOP limit less that grant.
     - Fixed in release 1.1. A descriptor accepted in the arm cycle of its link belongs to the closed TXOP and is not charged, so the new TXOP keeps its whole limit (Marmolada-CAE interface, TXOP ledger). The fix is a patch of the builder's charge register, made as an ECO on release 1.0's layout (runs, Functional ECO of release 1.1).
     - bench ``+test=ledger_race`` (run ``+test=ledger,ledger_race``), in the bench patch of release 1.1: failed on release 1.0's RTL on every trial of all three links (30 errors: the next trigger carried TXOP 1850 for a limit of 2000, and ``LEDGER_LAST`` read 490 for 340), passes on the fix. Each link's trial holds the last user of a set on ``desc_`` while the TX of its arm starts and ends, lets the next slot event arm the link inside the running sweep, and raises ``desc_ready`` for exactly the predicted arm cycle. A hit counts only when the held user is accepted at that edge, every link must hit, and each hit is checked against the reference model for the closed TXOP's ``LEDGER_LAST``, the next trigger's TXOP and the new TXOP's ``LEDGER_LAST``.

The sign-off command allows at most 12 bench runs, so ``+test=`` takes a comma-separated list that runs in order, and three older runs carry a new test each.

The race test sees the block only at its ports, so it predicts the arm cycle from the edge that samples the slot event (one ``clk_phyN`` edge into the event FIFO, two synchronizer edges, the event register and the arm register in ``clk_core``).
In a debug build that was not kept, all nine arms landed in the predicted cycle, 6 or 7 cycles after the event depending on the clock phase.
If the depth of the event crossing changes, the test must be run on release 1.0's RTL again, because a one-cycle miss would still pass on the fix.
A TXOP closed by TX not started, a discarded arm or a PHY reset ahead of the race is not tested.

Faults of release 1.1
---------------------

Seven faults were seen at the block's ports on release 1.1's RTL, at list depth 4 and 16.
Each cause was mended wherever it occurs in the RTL, and each got a directed bench test.
The errors below are those of each test on release 1.1's RTL (``rtl/`` at ``0d7f9b9``) with the bench and model of ``b90d07c`` (those of ``d22f722`` too), in a Verilator build of the bench's own files; every test passes on ``d22f722``.
Each fault is also planted again by a patch in ``tests/cases/faults`` that the sign-off command's faults check applies to a copy of the project (``signoff/cae.toml``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 40 26

   * - no.
     - fault
     - mend
     - test
   * - 1
     - An association left the context's MU-EDCA timers as they were, so the wrong parameter set could stay in use after power-up, and a station that associated again took over its predecessor's timers.
     - The lane's association sets the MU-EDCA timers to 0 (``cae_lane.v``).
     - ``+test=assoc_mu`` (run ``+test=assoc_mu,mutimer,mutimer_stop``): 31 errors on release 1.1. Fault patch ``assoc_mu_timers``.
   * - 2
     - A write of ``LFSR_SEED`` while the link was stopped did not reseed the LFSR, because ``lfsr_load`` was a one-cycle ``clk_cfg`` pulse that the gated engine missed.
     - The request is held while the link is stopped (``cae_registers.v``). Of the other one-cycle requests into the gated regions, a PHY event delivered in the cycle in which the link stopped had the same cause; the sequencer now counts an event about to be delivered as work of the link (``ev_next``).
     - ``+test=ps_seed``: 2 errors on release 1.1. Fault patch ``stopped_seed``. ``+test=ps_event_edge`` sweeps a slot event across the stop and fails with 1 error when the sequencer ignores ``ev_next`` (fault patch ``event_at_stop``). A single event cannot show that fault at the ports, so the test compares the window of offsets in which the engine takes the event (about two cycles wide on the mend, one without it), and its smallest margin seen on the mend was 2.10 cycles against a bound of 2.
   * - 3
     - An association while the link was stopped was lost at the restart: the refill kept the station's old timers less the stopped time.
     - An association marks the links that it cannot reach in status word bits 20:18, the refill applies a marked station as an association with the word's buffer status and clears the mark, and from such an association until every link runs again a report or status write keeps the marks by reading the word first (``cae_status.v``, ``cae_clocks.v``).
     - ``+test=ps_assoc``: 4 errors on release 1.1. ``+test=ps_assoc_update`` (a report and a status write after the association): 12 errors on release 1.1, and 4 on the marks without the merge. Fault patches ``stopped_association`` and ``merge_off``.
   * - 4
     - A slot event during the refill started a sweep that read contexts from before the stop, so a station that had left the link was granted.
     - A sweep requested while the refill is not yet applied waits, with the lane queues open, until it is (``cae_sweep.v``).
     - ``+test=ps_refill_slot``: 1 error on release 1.1. Fault patch ``refill_sweep``. ``+test=ps_refill_sweeps`` (run ``+test=queues,ps_refill_sweeps``) also catches the start condition alone without the refill term (3 errors), which ``ps_refill_slot`` misses: the lanes fall quiet in the middle of a refill only when every bank clears a mark at the same address, and the test sets such marks. It relies on the four banks' refill walks staying in step, with no builder read or software access during the refill.
   * - 5
     - The round robin was decided when the builder went idle, while ``desc_`` could still hold the last user of another set, so a link that became ready later lost its turn.
     - A set is taken up only when ``desc_`` is empty, no cancel is owed and no list is reaching the builder (``cae_builder.v``).
     - ``+test=round_robin`` (run ``+test=collisions,unaligned,round_robin``): 4 errors on release 1.1. Fault patch ``early_choice``.
   * - 6
     - The ledger closed a TXOP on a TX ended with no TX in progress and refunded on a TX not started with a TX in progress, events that the engine ignores.
     - The ledger closes and refunds only on the outcomes that its own arm and TX flags take (``cae_ledger.v``).
     - ``+test=ledger_ignored`` (run ``+test=ledger,ledger_race,ledger_ignored``): 8 errors on release 1.1. Fault patch ``ledger_close``.
   * - 7
     - A PHY reset during a stop cleared the count of slot events taken so far.
     - The count and its stop edge detector take the core reset alone (``cae_phy.v``).
     - ``+test=ps_phy_reset``: 6 errors on release 1.1. Fault patch ``phy_reset_count``.

Surviving mutants
-----------------

The mutant check draws 30 mutants over all modules and 20 more in control logic.
On release 1.0 the bench catches 26 of 30 and 20 of 20, against bars of 26 and 14 (mutant runs of the release 1.0 bench, before and after the review below, gave the same draw and the same four survivors).
On the RTL and bench of ``b90d07c`` and of ``d22f722``, with the mends of the faults above, the mutant checks of the CI runs of ``b90d07c`` and ``27b46b2`` gave the same draw, 26 of 30 and 20 of 20, and the same four survivors; the line numbers below are those of ``d22f722``.
We traced each survivor through the RTL.
Three change no output under any input sequence from reset, and the fourth reaches an output only through the ledger race of row 5 above.
None of them can be caught by a bench run that passes on release 1.0, so the release 1.0 bench is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 4 26 12 58

   * - no.
     - place and change
     - verdict
     - reason
   * - 1
     - ``rtl/cae_lane.v`` line 162, ``u_link0.u_lane1``: ``head_kind[2]`` stuck at 0 in ``head_kind == KIND_REFILL`` (logic of ``op_set_status``)
     - equivalent
     - The compare then matches kind 7 as well as kind 3, and no queue entry ever holds kind 7.
       Reload and software entries are written with kinds 4, 5 and 6, and a status entry has a 0 above its 2-bit kind, so it holds kinds 0 to 3.
       The head is decoded only under ``start_pair``, which needs a nonzero fill, so every decoded slot was written after reset.
       A k-induction proof of the lane from a start of zeros shows that no slot holds kind 7 and that ``start_pair`` never sees it, and a control copy that lets status entries carry kind 7 fails it (``make mutant-proofs``).
   * - 2
     - ``rtl/cae_registers.v`` line 108: ``read_addr[1]`` stuck at 0 in ``word[5:0] <= LFSR_SEED_WORD`` (logic of ``rresp``)
     - equivalent
     - ``LFSR_SEED_WORD`` is 11 (binary 001011).
       Clearing bit 1 could only move an offset of 12 or 13 under the limit, and neither has bit 1 set, so the compare gives the same result for all 64 offsets, and ``rresp`` and ``rdata`` are unchanged for every read address.
   * - 3
     - ``rtl/cae_link.v`` line 110, ``u_link0``: ``reload_station[4]`` stuck at 0 on the hold input of ``reload_station <= rl_station``
     - equivalent in RTL and in zero-delay gate simulation
     - The mutant clears bit 4 in every cycle with ``rl_valid`` low.
       ``reload_station`` is read only while ``reload_valid`` is high, and ``reload_ahead`` uses only bits 9:8.
       ``reload_valid`` rises only at an edge with ``rl_valid`` high, and that edge also loads ``reload_station``, so the held value is never read.
       The two registers can disagree only through a timing failure, such as a hold violation at the load enable of ``reload_station``.
       A miter of the reload input register and its readers, original against mutant, passes an unbounded proof, and a control that reads the register without the ``reload_valid`` gate fails (``make mutant-proofs``).
   * - 4
     - ``rtl/cae_ledger.v`` line 101, ``g_link[1]``: bit 3 of ``remaining - charge_us`` stuck at 1
     - not caught by a passing bench on release 1.0
     - The builder reads a remaining time only when a set starts, and every set starts before its own first charge, because charges follow its trigger and ``arm_used`` holds back another set until the next arm.
       A charged remaining time is therefore read only when the last descriptor of a set is accepted in the same cycle as the next arm of its link, which is the race of row 5.
       A test that drives the race fails on release 1.0, because the reference model expects the whole limit in the next trigger, and a test that expected the reduced limit would write the fault into the bench.
       Release 1.1 no longer charges that descriptor, so no remaining time is read after a charge, and the mutant changes no output there either.

26 of 30 is exactly the bar, so one more survivor in a new draw would fail the check.
The check's own proof runs over the whole design and does not decide rows 1 to 3 within its time limit.
On release 1.1 the remaining time after a charge has no reader, so the 16-bit subtraction of each link is dead logic, and its mutants will survive or be proved equivalent.
At the next RTL change it should be removed, or made readable in a link register so that the bench can check it.

Review of the 900 MHz grade plan
--------------------------------

The plan of the 900 MHz grade (Marmolada-CAE 900 MHz grade) was reviewed against the requirements of release 1.x and of the grade, with the specification and the interface as the plan it builds on.
The rows continue the numbering of the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - ``MU_TICK`` resets to 6,553,600 cycles, which is 8 TU only at 800 MHz. At 1.11111 ns a tick comes after 7.28 ms, so every MU-EDCA timer and the power-save tick count run 11% fast, and a timer loaded with 255 units ends 232 ms early.
     - high
     - The reset value stays, because it is release 1.1's function and the reference model checks it after reset. The grade's integration notes tell software to write 7,372,800 (``0x708000``) before any station is associated.
     - No test of the boot write, which is the SoC's. The bench programs ``MU_TICK`` itself in ``+test=mutimer,mutimer_stop`` and ``+test=powersave`` and runs at the grade's clock.
   * - 17
     - Synthesis at one 1111 ps target times the SRAM pins as ideal, so the update path from ``rd_out`` to ``wd_in``, which must fit in about 600 ps of logic, leaves synthesis with up to 511 ps of apparent slack that ABC can spend on area.
     - medium
     - The update path is read at the placement trial, with the SRAM's timing in, before any routing. A lane target of its own follows if that reading misses.
     - g900-place-1 (runs, Placement trial of the 900 MHz grade): no read-modify-write path is among the endpoints within 150 ps of a miss at SS, and the worst ``wd_in`` path, from a lane's ``sweep_pass`` register, has +285.6 ps.
   * - 18
     - The plan named the tree's aims at SS only. Link2's gate hangs one trunk level nearer the root, which balances its longer wire at SS, and at FF, where cells are faster and wires are not, its region can arrive about 18 ps late against the others.
     - medium
     - Both modes are timed at SS, TT and FF by the sign-off command, and the own clock check reports insertion and skew for every domain and region at all three corners, link2's region on its own line, at the tree stage, after routing and on the final layout.
     - g900-groute-2, own clock check at SS, TT and FF on the placement estimate with the platform's clock wire model: link2's latest sink comes 64.2, 63.2 and 63.0 ps after the common region's, so its offset does not grow at FF. The check on the grade's extraction is not yet run.
   * - 19
     - The IR analysis takes the macro estimates of 5 and 3 mW, which hold at 800 MHz. At 900 MHz the access rate gives 5.625 and 3.375 mW, so a rail that reads 2.67% passes while it would read 3.0%.
     - medium
     - The sign-off check keeps the locked estimates. The grade's own IR run takes the macros at 5.625 and 3.375 mW with the cell activity at 900 MHz and reports each rail beside release 1.x's.
     - ``make g900-ir`` on g900-place-1: VDD 0.86% and VSS 1.44%, against 0.77% and 1.28% for release 1.0's placement at 800 MHz (runs, Placement trial of the 900 MHz grade). The final layout is not yet run.
   * - 20
     - Without the subtraction, release 1.0's charge logic no longer reduces the next trigger's TXOP, so the planted fault can change only ``LEDGER_LAST`` of a TXOP that ends with TX ended, and might pass the bench.
     - low
     - The fault is run on the grade's sources to show which check fails. The bench reads ``LEDGER_LAST`` of the TXOP opened in the race cycle, so no change is needed.
     - ``signoff run signoff/cae_900.toml --only faults``: the planted charge logic fails ``+test=ledger,ledger_race`` with 12 errors, every one a ``LEDGER_LAST`` read of that TXOP on one of the three links (490 for 340). Release 1.0's RTL, which keeps the subtraction, gives 30 errors in the same test, in the next trigger's TXOP as well (row 5 of the weaknesses above).

The review also found figures of the plan that did not follow: the PHY reset chain with its asynchronous sample (10.4 ns, not 8.33 ns), a core port path's share of the period once the setup uncertainty is taken (578 ps, not 611 ps), and the cycles that a bank is free after its sweep, which the specification gave as 7,700 of a 7,200-cycle slot at 800 MHz.
They are corrected in the plan and in the specification, and the output ports' budget after the clock (231 ps at the tree's aim) is named in the plan as a path class of its own.
The limits give ``clk_phyN`` a period of 2.08334 ns, 0.01 ps longer than 1/480 MHz, as release 1.x's do.
