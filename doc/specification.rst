Marmolada-CAE specification
===========================

The channel access engine ``cae`` serves the three links of a tri-band Wi-Fi 7 access point (2.4, 5 and 6 GHz).
For each link it runs EDCA contention for four access categories, keeps a 64-bit context for each of 1,024 stations, sweeps those contexts once per slot, sorts the due stations into a candidate list, and builds trigger and grant descriptors for the TX builder while a TXOP ledger charges every grant.
It is implemented flat in ASAP7 at 800 MHz as one level, ``cae``, with about 89,000 standard cells at a list depth of 4 (89,104 in route-6's synthesis; 48,000 were planned) and 16 SRAM macros, in an L-shaped outline around the TX builder.

What is seen at the ports and registers is given in the interface note (Marmolada-CAE interface).
This note gives the structure, the timing that the structure fixes, the clocks, the floorplan and the derived sizes.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - contents
   * - ``u_clocks``
     - ``cae_clocks``
     - ``clk_core``, ungated
     - divider gate, four regional gates with enable registers, power-save sequencer, 8 TU tick, test clock muxes, reset synchronizers
   * - ``u_registers``
     - ``cae_registers``
     - ``clk_cfg``
     - AXI4-Lite slave, configuration, counters, indirect access
   * - ``u_status``
     - ``cae_status``
     - ``clk_core``, ungated
     - queue-manager skid buffer, four status banks ``g_bank[0].u_bank`` to ``g_bank[3].u_bank``, fan-out to the lanes, credits, refill
   * - ``u_phy0`` to ``u_phy2``
     - ``cae_phy``
     - ``clk_phyL`` and ungated ``clk_core``
     - input registers, TX request logic, event FIFO, arm crossing
   * - ``u_link0`` to ``u_link2``
     - ``cae_link``
     - gated ``clk_core`` of link L
     - sweep control ``u_sweep``, lanes ``u_lane0`` to ``u_lane3``, context banks ``u_bank0`` to ``u_bank3``, EDCA engine ``u_edca``
   * - ``u_common``
     - ``cae_common``
     - gated ``clk_core`` of the common region
     - sorter ``u_sorter``, ledger ``u_ledger``, builder ``u_builder``

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper module: ``cae_context_bank`` (fakeram_256x64), ``cae_status_bank`` (fakeram7_256x32), ``cae_clock_gate`` (ICGx1), ``cae_clock_mux`` and ``cae_sync`` (two-stage synchronizer).

Units
-----

The signals between units are listed in the top level ``cae``.
Per-link buses are packed with link 0 in the low bits, and per-lane buses with lane 0 in the low bits.
Lane B of a link owns stations 256 B to 256 B + 255 of that link, so a station number splits into a lane (bits 9:8) and a bank address (bits 7:0).

Context update lanes
~~~~~~~~~~~~~~~~~~~~

A lane owns one context bank.
The bank is single-port with a registered read, so a context is read in one cycle and written back in the next, from the read data held in the SRAM's output register.
The update between ``rd_out`` and ``wd_in`` is combinational and must fit one cycle.

During a sweep the four lanes of a link run in step from one address counter in ``u_sweep``.
Context k is read on even cycle 2k and written on cycle 2k + 1, so 256 contexts take 512 cycles.
Each written-back context that is due with a known buffer status yields a candidate (queue size as key, station, AC), registered at the lane, on the cycle after its write-back.
``sweep_start`` pulses one cycle before the first read, and ``sweep_done`` pulses once the last candidate of the sweep has left the lanes.
Only a slot event marked by ``ev_sweep`` starts a sweep.
A sweep requested while the link refills (``refill_busy``) waits with the lane queues open until the refill has been applied.
While a sweep waits to start, the lanes keep applying their queues as long as a reload is held in a lane queue or in the link's reload input register, and the sweep starts only when none is left.
A reload that leaves the builder two or more cycles before ``sweep_start`` is therefore in the bank when the sweep reads the context, and a later one finds its station marked in the builder.
A sweep that is running or waiting to start when the stop request comes runs to its end.
An 8 TU tick that arrives while the link is stopping is held apart and applied by the first sweep after the restart, and ticks that arrive while it is stopped are taken from every MU-EDCA timer at the refill, never below 0.
``sweep_unknown`` gives the count of due stations with unknown buffer status over the whole link, valid with ``sweep_done``.
The sweep also ORs, per AC, whether any active context had a nonzero MU-EDCA timer after its update. The EDCA engine takes these four bits at ``sweep_done``.

Outside a sweep, a lane applies the head of its update queue by the same read and write pair.
The queue holds ``CANDIDATE_DEPTH + 8`` entries: ``CANDIDATE_DEPTH`` are kept for reloads, one for software, and the rest are the credits of ``u_status``.
Each entry holds a kind, a bank address and 15 bits of data.
The reload port has its own ready, software has at most one access outstanding, and ``u_status`` pushes against credits.
Pushes of one cycle are ordered reload, software, status.

.. list-table:: Update kinds from ``u_status`` (``upd_kind``)
   :header-rows: 1

   * - kind
     - meaning
     - ``upd_data``
   * - 0
     - buffer status report
     - [11:0] queue size, [13:12] AC, [14] known
   * - 1
     - association: active, trigger and MU-EDCA timers 0, buffer status from ``upd_data``; also the refill of a station whose status word marks an association made while the link was stopping or stopped
     - as kind 0: all 0 for an association from the queue manager, the status word's fields for a marked refill
   * - 2
     - disassociation: inactive
     - unused
   * - 3
     - refill after power save of a station with this link's bit set in its status word: active, queue size, AC and known from the status word, then every timer less the time spent stopped (a station without the bit is refilled as kind 2)
     - as kind 0

A refill subtracts ``ps_ticks`` from each MU-EDCA timer and ``ps_slots`` from the trigger timer, stopping at 0.
Both stand still during the refill.
A lane pulses ``upd_credit`` for each entry from ``u_status`` that it has applied.

EDCA engine
~~~~~~~~~~~

``u_edca`` holds the four ACs' AIFS, backoff and ECW, the LFSR and the arm state, as the interface note describes.
It takes events from ``u_phy`` (``ev_valid``, ``ev_type``, ``ev_ac``, ``ev_success``, ``ev_count``) and the list's ACs from the builder (``backlog_valid``, ``backlog_ac``).
On a slot event that makes an AC expire at the next boundary, it pulses ``arm_valid`` with the AC, the event's busy count and the AC's TXOP limit from its current parameter set.
It arms no new transmission while ``link_stop`` is 1.
While ``phy_abort`` is 1 (the PHY reset synchronized into ``clk_core``), it clears the arm and any TX in progress as for TX not started.

PHY event interface
~~~~~~~~~~~~~~~~~~~

``u_phy`` registers each event at the port in ``clk_phyN``.
The PHY side counts busy events (4 bits), drops types 0 and 7 to 15, tags each event with the count and writes it into an eight-entry asynchronous FIFO with Gray pointers and two-stage synchronizers.
The core side reads one event per ``clk_core`` cycle and presents it for one cycle on ``ev_*``.

An arm crosses to ``clk_phyN`` by a toggle and held data.
At the next slot event the PHY side raises ``tx_request`` for one ``clk_phyN`` cycle if the count matches, and otherwise discards the arm.
A busy event also discards a waiting arm.
A discard travels as a flag on the slot or busy event that caused it, so the FIFO still takes one write per ``clk_phyN`` cycle, and the core side delivers an event of type 7 (arm discarded) ahead of that event.
The request is registered from the port register of the slot event, so it rises at the next ``clk_phyN`` edge after the one that sampled the event and is seen by the PHY one edge later.

Each delivered event carries ``ev_sweep``, which is 1 when the core side took it from the FIFO while ``link_stop`` was 0.
Every slot event taken while ``link_stop`` is 1 is counted in ``stopped_slots`` instead, which is cleared at the rise of ``link_stop`` and saturates at 0xFFFF.
The count and its edge detector take the core reset alone, so a PHY reset during a stop keeps them.
``ev_next`` is 1 in the cycle before an event is delivered, and the power-save sequencer takes it as work of the link, so a link does not stop while an event is on its way to its EDCA engine.
Either way each slot event is accounted once, by a sweep or by the refill.

While ``link_stopped`` is 1, the core side delivers no event and keeps the medium state (busy or idle).
On restart it delivers one medium-idle event (type 3) if the medium is idle.

Candidate sorter
~~~~~~~~~~~~~~~~

``u_sorter`` keeps a list of ``CANDIDATE_DEPTH`` entries per link, each a 12-bit key, a 10-bit station and a 2-bit AC, ordered by key from largest and by station from lowest among equal keys.
Candidates are registered again at its input.
Up to four candidates of a link arrive every second cycle, and two are inserted per cycle.
A new key is compared with every entry, and each entry selects from itself, the entry one or two places above it, or one of the two new keys.
``sweep_start`` clears the link's list; ``sweep_done`` hands it to the builder once every held candidate has been inserted.

Ledger and builder
~~~~~~~~~~~~~~~~~~

``u_ledger`` keeps one open flag, AC and remaining time per link.
It opens on ``arm_valid`` and is charged by the builder on each accepted trigger and user descriptor.
It also follows each arm to its outcome as the EDCA engine does, and closes only on the outcomes that the engine takes: on TX ended while its TX is in progress, and with a refund on TX not started or arm discarded (type 7) while its arm is outstanding, or on ``phy_abort``.
``tx_start`` pulses when TX started is taken for an outstanding arm, ``tx_live`` is 1 while that TX is in progress, and ``arm_fail`` pulses when the arm ends with type 6, type 7 or ``phy_abort``.

``u_builder`` holds one list buffer per link with its RA count, reads the status word of each user through ``bs_rd_*`` (result on ``bs_rd_data_valid`` a fixed number of cycles later), and sends sets as the interface note describes.
``backlog_valid`` and ``backlog_ac`` give, per link, whether an unsent list is buffered and, as a mask of four bits, the ACs of its candidates.
A list of a link whose ``link_stop`` is 1 is discarded.

For each link the builder keeps a record of the users of its last set, at most ``CANDIDATE_DEPTH``, filled as their descriptors are accepted:

- Once ``tx_start`` comes for the set's arm, the reloads of the users accepted so far are pushed to the link (``rl_valid``, ``rl_station``), in set order. Users accepted later, and every user of a set started while ``tx_live`` is 1, are reloaded at acceptance.
- If ``arm_fail`` comes first and the set's trigger is already on ``desc_``, no reload is pushed and a cancel is owed for the link. The trigger cannot be taken back, so a trigger that is presented but not yet accepted counts as sent.
- An owed cancel is loaded once no set is in its user phase and ahead of any trigger, lowest link first. It carries the set number of the failed set, is not charged and does not advance the set number.
- A link's next set waits until the last one has left the descriptor register and its reloads are out, because it takes over the record.
- A set is taken up only in a cycle in which ``desc_valid`` is 0, no cancel is owed, no list is reaching the builder and no status read is outstanding, so the round robin is decided when the stream is free. A set given up before its trigger is loaded (its list replaced, its ledger closed, its link stopping or a cancel owed) leaves ``last_served`` unchanged.
- Reloads are held while the link's ``link_stop`` is 1, because a gated link cannot take them, and are pushed after the restart. Their order with the refill of the same station is not fixed.

A recorded station is pending from its acceptance until the cycle after its reload leaves, when the lane takes it, or until the cancel of its set is accepted.
Each entry also has a mark that is set while it is pending and cleared to its pending state at the link's ``sweep_start``.
A second set can take over the record inside one sweep, built from the list of the sweep before, while the marks of the first set still count for the coming list.
A new set therefore copies the record's stations and marks into a second group of entries, whose marks are cleared at the next ``sweep_start``.
One copy is enough, because only the list of the sweep before can start a set inside a sweep.
When a list arrives, every candidate is compared with the record's entries that are pending or marked and with the marked entries of the copy, and the result is registered.
In the next cycle the kept candidates are closed up in list order and replace the buffer, or are dropped as before.
The sorter still holds the list in that cycle because of the six settle cycles of ``u_sweep``.
The RA count stays that of the sweep, and a list left without candidates empties the buffer.

``link_hold`` is 1 for a link from the failed arm until its cancel is accepted.
The power-save sequencer treats it as work of the link.

Queue-manager interface
~~~~~~~~~~~~~~~~~~~~~~~

``u_status`` takes an update into a two-entry skid buffer, writes the status word (queue size, AC, links, known) into its bank, and pushes the update to lane ``station[9:8]`` of each link that is not stopped or stopping (``link_stop``).
A report goes to the links whose bit is set, and an association goes to all of them, as kind 1 where the bit is set and kind 2 where it is clear.
An association also sets status word bits 20:18 (marks) for the links that it cannot reach, those with ``link_stop`` or ``stop_next`` at 1, and a link's refill pushes a marked station as kind 1 and writes the word back without that link's mark.
From an association that sets a mark until every link runs again (``merge_mode``), a report or a software status write reads the word first and writes it back with its marks (merge), and the bank takes no other write or refill read in between. A link's refill reads and clears its marks before the link leaves refilling, so no mark is left once every link runs.
It keeps a credit counter per lane and holds an update while a lane that it must reach has none.
Each bank has a fixed arbiter: a builder read goes first, then a mark clear, a merge write, a refill read, a software access and a queue-manager write.
On ``link_refill`` it reads all 1,024 status words and pushes a refill for each to the link's lanes, through the same ordered path as updates, which continue to reach a refilling link.
``refill_done`` rises once every credit that the lanes owed when the last refill left has come back, so the lanes have applied the refill and not only received it.
Links that restart together are refilled one at a time.

Registers
~~~~~~~~~

``u_registers`` is clocked by ``clk_cfg``.
Configuration outputs are held in ``clk_cfg`` registers and read directly by ``clk_core`` logic, which is a synchronous path.
An indirect request (``ind_valid`` with its fields) is held for exactly one ``clk_cfg`` cycle, and the core side takes it in the ``clk_core`` cycle where ``cfg_take`` is 1, so it is taken once.
A core-side completion (``ind_done`` with ``ind_rdata``) is held until the end of a ``cfg_take`` cycle, so ``clk_cfg`` samples it once.
``lfsr_load`` is a one-cycle ``clk_cfg`` pulse taken the same way, held while the link is stopped so that its gated clock takes it at the restart.

Clocks and resets
~~~~~~~~~~~~~~~~~

``u_clocks`` derives ``clk_cfg`` by an ICG that passes every second ``clk_core`` pulse, with its enable toggling in ``clk_core`` and held on during reset.
``cfg_take`` is a ``clk_core`` register that is 1 in each cycle that ends with a ``clk_cfg`` rising edge; ``cfg_phase`` is a copy of it at the port.
The core reset is synchronized by two ``clk_core`` stages (``core_rst_n``), and ``cfg_rst_n`` by two ``clk_cfg`` stages from ``core_rst_n``.
Each PHY domain's reset (``phy_rst_n``) is the AND of ``rst_phyN_n`` and ``rst_core_n`` synchronized by three ``clk_phyN`` stages, and ``phy_core_rst_n`` is the same AND synchronized by two ``clk_core`` stages.
Registers take their reset synchronously from these outputs, and the reset synchronizers have no reset input, so a reset is asserted as well as released through them and the clocks must run while it is held.
In ``test_mode`` every gate is open and each ``clk_phyN`` is replaced by ``clk_core``.
The 16 scan chains, stitched after global placement, shift at 100 MHz on ``clk_core`` with ``test_mode`` and ``scan_en`` at 1.

The power-save sequencer runs per link: running, stopping (``link_stop`` 1), stopped (gate closed), refilling (``link_refill``), then running.
Stopping ends when ``link_idle`` is 1 and ``link_hold`` is 0 for the link (sweep and queues idle, no indirect access pending, no arm and no TX in progress, no cancel owed).
A slot event with ``ev_sweep`` set that reaches the link counts as work for ``link_idle``.
The ``link_idle`` seen in the first stopping cycle was registered before the stop request, while such an event could still be leaving the FIFO, so the sequencer ignores it.
Once the sequencer leaves stopping, no slot event that can start a sweep is left.
Refilling ends when ``refill_done`` and ``link_idle`` are both 1 and ``link_hold`` is 0.
``ps_ticks`` counts 8 TU ticks while the link is stopped, saturating at 255, and is cleared at the next stop.
The common gate closes when all three links are stopped and ``common_idle`` is 1.
A core reset opens every gate.

Timing that the structure fixes
-------------------------------

Sweep
~~~~~

Each lane reads one context on an even cycle and writes it back on the next, so a bank of 256 contexts takes 512 cycles, or 0.64 us at 800 MHz.
The four lanes of a link run in step, so the link's 1,024 contexts take the same 512 cycles, well inside the 9 us slot.
Updates that arrive during a sweep wait in the lane queues.
A sweep that waits for queued reloads starts about two cycles later for each queue entry that is applied ahead of the last reload.
After the sweep the bank is free for about 6,700 cycles of the 7,200-cycle slot, and a queue entry takes two of them.

Read-modify-write
~~~~~~~~~~~~~~~~~

The update from ``rd_out`` to ``wd_in`` has one cycle.
At SS the budget is:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1250
   * - setup uncertainty, 3%
     - 37.5
   * - SRAM clock to ``rd_out``, 218 ps typical with the 10% macro derate
     - 240
   * - SRAM setup on ``wd_in``
     - 50
   * - left for the update logic and wires
     - 922

We hold the update logic to 730 ps at SS so that the 5% cell derate and the wire to the macro pins fit in the rest.
For this reason the lane is placed at its bank's pin edge, and hold buffers for the bank inputs go on the flop side of the write-data merge, never on the ``wd_in`` nets.

TX request
~~~~~~~~~~

The slot-boundary event is registered at the port and the armed request is registered at the next ``clk_phyN`` edge, so the PHY sees ``phyN_tx_request`` two ``clk_phyN`` cycles (4.2 ns, 3.3 core cycles) after the edge that sampled the event.
The limit is 12 core cycles (15 ns).
The arm itself is computed one slot earlier and only needs to cross into ``clk_phyN`` within that slot.

Clock tree
~~~~~~~~~~

The tree is built at SS on the placement estimate, with clock wires modelled as the mean of M4 and M5, and clock nets are routed on M4 to M7 only.
Its limits on the extracted layout are 350 ps of ``clk_core`` insertion and 80 ps of skew over every region at SS, 420 ps and 80 ps for ``clk_cfg``, and a clock pin slew of 60 ps at TT.
We aim at 330 ps and 60 ps at the tree stage and at 50 ps of pin slew, so that routing leaves room under the limits.

.. list-table::
   :header-rows: 1

   * - part
     - structure
   * - root
     - BUFx12 at the ``clk_core`` port, an H-tree to the five gates, the test AND gate and the ungated tree
   * - regional and divider gates
     - ICGx5, sized up from the RTL's ICGx1 before the tree is built; link2's gate hangs one trunk level nearer the root, because its region lies farthest from it
   * - divider gate and test AND gate
     - on the ``clk_core`` trunk, without the delay chains that the tree builder gives them as sinks; a gate that the builder hung on such a chain joins the trunk with them
   * - test muxes
     - AO21x2, each the root of its PHY tree
   * - leaves
     - the tree builder's clusters (BUFx4 to BUFx12); in the ``clk_cfg`` and PHY trees a sink more than 35 um from its leaf buffer gets a buffer of its own beside it
   * - ungated trunk
     - an H-tree buffer more than 50 um from its farthest load moves to the centroid of its loads
   * - SRAMs
     - one BUFx12 per bank beside its clock pin, on the net that feeds the leaf buffer of the nearest register
   * - flavour
     - every buffer and inverter that drives a tree net is SLVT; the gates, test muxes and the tree builder's dummy loads stay LVT

The leaf radius comes from the pin slew: with sinks up to 128 um from their buffer, a ``clk_phy2`` port register had 142 ps on the estimate and 90 ps at TT after routing, while at 35 um no pin of those trees exceeds 37 ps at SS on the estimate.
The ``clk_core`` leaves keep the tree builder's clusters, because splitting them spread the ungated group from 63 to 94 ps.
With an LVT tree ``clk_core`` came to 374.8 ps at SS on route-6's routed layout, and the SLVT tree with the moved trunk buffers reads 331.3 ps and 72.1 ps of skew at the tree stage of route-7 (runs, An unclocked region and an SLVT tree).

Hold is repaired before routing in both modes at every corner, with a margin of 15 ps on the placement estimate.
The estimate was optimistic against the extraction by 10.8 ps at FF and 16.3 ps at SS (shift mode) at the 99th percentile of the endpoints within 40 ps of a miss, and by up to 28.5 ps.
A margin of 25 ps asked for 8,800 buffers at FF, so the tail is left to the ECO on the routed database, which repairs and then times every mode and corner again on its own extraction.
Slew and capacitance are repaired at placement and after global routing with 20% of each limit kept free.

Of the ECO's rounds on the routed database, the first sizes up far leaf buffers and moves them half way to their sinks, and feeds link2's gate from a buffer half way along its trunk net; the second leaves the clock network as it is; the third moves each sink whose arrival at SS lies outside the 55 ps window that holds most of its domain onto the nearest leaf of the same gate inside that window, within 30 um, and removes the buffers that it leaves without a load.
It acts only on a domain that spreads over 75 ps, and routes again only the nets that lose or gain a pin.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - ``clk_phyN``
     - ``clk_core``
     - events
     - eight-entry FIFO, Gray pointers through two-stage synchronizers
   * - ``clk_core``
     - ``clk_phyN``
     - arm (AC, busy count)
     - toggle through a two-stage synchronizer, data held until the next arm
   * - ``clk_core``
     - ``clk_cfg``
     - indirect completions, counters, status
     - synchronous; completions held until a ``cfg_take`` cycle
   * - ``clk_cfg``
     - ``clk_core``
     - configuration, indirect requests, ``PS_REQ``
     - synchronous; requests taken in a ``cfg_take`` cycle
   * - ports
     - every domain
     - ``rst_core_n``, ``rst_phyN_n``
     - reset synchronizers

``clk_cfg`` and ``clk_core`` are related: every ``clk_cfg`` edge falls on a ``clk_core`` edge, so their paths are timed normally and need no exception.
Arms are at most one per slot and events at most one per ``clk_phyN`` cycle, so the FIFO never fills: the core side drains one event per 1.25 ns cycle against one written per 2.08 ns.

Sizing
------

``CANDIDATE_DEPTH`` sets the length of each sorted list and the reload reserve of each lane queue.
It was planned at 8, with 4 to 16 accepted, and set from the first synthesis of the full RTL (runs, Synthesis and list depth):

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - cell area um2
   * - 4
     - 81,073
     - 9,457
   * - 8
     - 92,108
     - 10,785
   * - 16
     - 124,180
     - 14,576

Every depth lies above the planned 48,000 cells, so the depth is 4, the nearest.
The design is about 70% above the plan at that depth, mostly in the twelve lane queues and the register read multiplexer.
A later synthesis at depth 4, after the fixes of the first placement runs, gave 84,307 cells.
The pending-station filter, the per-link reload record and the cancel descriptor then added 2,649 cells, for 86,956 at depth 4, mostly in the compare of each list with the records.

Floorplan
---------

The outline is a square bounding box with the TX builder's notch cut from its north-east corner, sized so that standard cells with their scan flops, taps and macros fill 53% of the L.
From the depth-8 netlist (11,240 um2 of cells, 923 um2 of scan growth, 9,831 um2 of macros, about 245 um2 of taps) this gives:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 244.89 x 244.89 um (907 rows)
   * - notch
     - 134.19 x 134.19 um (497 rows, 30.0%)
   * - arms
     - 110.70 um wide
   * - L area
     - 41,964 um2
   * - starting utilization
     - 53.0%

The flow recomputes these figures from each synthesis (``flow/floorplan.tcl``).

RTL freeze
----------

The RTL is frozen at commit ``0734875`` (the builder's status slots written through per-slot enables).
Its synthesis at depth 4 gives 86,895 cells (64,589 logic, 11,212 flops, 11,072 buffers, 22 ties, 16 macros), and the floorplan at 53% starting utilization gives the outline that is now fixed:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 234.36 x 234.36 um (868 rows)
   * - die area (bounding box)
     - 54,924.6 um2
   * - notch
     - 128.25 x 128.25 um (475 rows, 29.9%)
   * - arms
     - 106.11 um wide
   * - L area
     - 38,476.5 um2
   * - starting utilization
     - 53.0%

After the freeze, an RTL change needs a reason from a report, a review finding or a failing test, given in its commit.
The two reload fixes made since (Marmolada-CAE design review, Weaknesses found after RTL freeze) synthesize to 86,872 cells on the same outline (place-8 in runs, Implementation runs).
The die is the bounding box, with a hard placement blockage and routing obstructions over the notch.
Link0's banks stand at the north edge and link1's at the south edge as facing pairs (one MY with pins east, one R0 with pins west) with a lane channel between them, link2's pairs are stacked against the east edge, and the status banks sit at the south edge between link1 and link2.
The common region is the west band between link0 and link1, because the placer takes a region as its bounding box; ``u_status``, ``u_registers``, ``u_phyN`` and ``u_clocks`` stay outside every region.
PHY ports and their resets (``rst_phyN_n``) are on the west edge, the AXI4-Lite, queue-manager, core reset and test ports on the south edge from x = 99 um, and the descriptor ports and ``clk_core`` on the notch's inner edges.
The grid has M1 and M2 rails, M5 and M6 straps, M7 straps joining M6 to M8, and an M8 and M9 mesh with the supply pins on M9.
