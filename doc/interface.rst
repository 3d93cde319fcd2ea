Marmolada-CAE interface
=======================

The channel access engine ``cae`` is seen by the SoC through six interfaces: the AXI4-Lite register port, the queue-manager update stream, the descriptor stream to the TX builder, three PHY event ports, and the clock, reset and test pins.
This note gives everything that can be observed at those ports.
Figures that verification needs are stated here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - 800 MHz core clock; in shift mode the 100 MHz test clock
   * - ``clk_phy0`` to ``clk_phy2``
     - in
     - 480 MHz baseband clock of each link, asynchronous to the core and to each other
   * - ``rst_core_n``
     - in
     - active-low reset of the core and of the register port, asynchronous to the clocks
   * - ``rst_phy0_n`` to ``rst_phy2_n``
     - in
     - active-low reset of one link's PHY domain, asynchronous to the clocks
   * - ``cfg_phase``
     - out
     - high in each ``clk_core`` cycle that ends with a rising edge of the 400 MHz register clock
   * - ``test_mode``
     - in
     - 0 in functional operation; 1 in scan test, which opens every clock gate and puts ``clk_core`` on the PHY domains
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 scan chains, shifted at 100 MHz on ``clk_core`` with ``test_mode`` and ``scan_en`` at 1. ``scan_out`` is 0 in the RTL and is driven by the chains after scan insertion.

The register clock ``clk_cfg`` is derived inside the block by passing every second ``clk_core`` pulse.
Its rising edges coincide with rising edges of ``clk_core``.
The AXI4-Lite port is timed against ``clk_cfg``, and the SoC aligns its 400 MHz clock to ``cfg_phase``: an AXI4-Lite signal is sampled at the ``clk_core`` rising edge that ends a cycle in which ``cfg_phase`` is 1.

Reset behaviour
~~~~~~~~~~~~~~~

A reset port may change at any time, asynchronously to every clock.
Inside the block it passes through synchronizers on assertion as well as on release, and the registers take it synchronously, so the clocks of every domain that it clears must run while it is held.
Each reset must be held low for at least its minimum length, which covers the synchronizer chain into every domain that it clears and one further edge of the slowest clock there.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_core_n``
     - every ``clk_core`` and ``clk_cfg`` register, and the PHY side of all three event crossings
     - 24 ns
   * - ``rst_phyN_n``
     - the PHY side of link N and the core side of its event crossing
     - 12 ns

The minimum for ``rst_core_n`` follows from two ``clk_core`` synchronizer stages and one clearing edge (3.75 ns), then two ``clk_cfg`` stages and one clearing edge (7.5 ns), with one ``clk_cfg`` period for the asynchronous sample, rounded up to 24 ns.
The minimum for ``rst_phyN_n`` follows from three ``clk_phyN`` synchronizer stages and one clearing edge (8.33 ns), with one ``clk_phyN`` period for the asynchronous sample, rounded up to 12 ns.

While a domain is in reset its ready outputs are 0 and its valid outputs are 0:

- during a core reset, ``qm_ready``, ``desc_valid``, every AXI4-Lite ready and valid output, and ``phyN_tx_request`` are 0;
- during ``rst_phyN_n``, ``phyN_tx_request`` is 0 and events on ``phyN_event_valid`` are dropped.

During a core reset ``cfg_phase`` is held at 1 and ``clk_cfg`` follows every ``clk_core`` pulse.
With ``test_mode`` at 1 every clock gate is open, so ``clk_cfg`` runs at the rate of ``clk_core`` while ``cfg_phase`` keeps alternating, and the register port cannot be used.

A PHY reset alone leaves the core running.
It clears the link's ``SLOT_COUNT``, ``TX_COUNT`` and ``ARM_DROP`` counters and its medium state (idle), and it closes the link's arm, TX and TXOP as a TX not started would.
It leaves the count of slot events taken while the link is stopping or stopped, which only a core reset clears.
Events of link N that were in the crossing when its reset was asserted are lost, and an arm that was waiting at the PHY side is discarded without a report.
The core side of the crossing restarts empty one ``clk_core`` cycle after the synchronized PHY reset ends, and the first event written after the reset is delivered.

After ``rst_core_n`` is released, ``qm_ready`` rises within 8 ``clk_core`` cycles and the AXI4-Lite port accepts a transfer within 8 ``clk_cfg`` cycles.
Every register and counter described below is at its reset value.
The context and status memories are not cleared by reset.
Software initialises a station by a queue-manager association update or by an indirect write.

Queue-manager updates
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``qm_valid``
     - in
     - update valid
   * - ``qm_ready``
     - out
     - update accepted in a cycle where both are 1
   * - ``qm_data[63:0]``
     - in
     - update word

.. list-table:: Update word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:60
     - opcode
     - 0: buffer status report; 1: association; other codes are accepted and ignored
   * - 59:30
     - reserved
     - ignored
   * - 29:27
     - links
     - one bit per link on which the station is active
   * - 26:15
     - queue size
     - buffered uplink data in units of 256 bytes, 0 for empty
   * - 14:13
     - access category
     - highest access category with buffered data
   * - 12:10
     - reserved
     - ignored
   * - 9:0
     - station
     - station number, 0 to 1023

A buffer status report writes the station's word in the status memory and is forwarded to the context of the station on every link whose bit is set.
The context takes the queue size and access category, and its "known" flag is set.
An association with a bit set makes the station active on that link, with trigger and MU-EDCA timers of 0, an unknown buffer status, and a queue size and access category of 0.
An association with a bit clear makes it inactive on that link.
An association also writes the station's status word, with its links, the buffer status unknown, and a queue size and access category of 0.

Updates wait in a two-entry buffer, and ``qm_ready`` is 0 while it is full.
It fills while the oldest update cannot leave, because a context update queue that the update must reach has no credit left or because its status bank is taken by a builder read, a refill read or a software access.
A link that is stopped or stopping for power save is skipped: its contexts are refreshed from the status memory when it restarts, so no update is lost and ``qm_ready`` never waits for a stopped link.
An association that skips a link is kept in the station's status word until that link's refill applies it, through any later report or status write of the station.
From such an association until every link runs again, a report or a status write therefore reads the word before writing it and takes its status bank for three cycles, so ``qm_ready`` can fall.

Descriptor stream
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``desc_valid``
     - out
     - descriptor valid; held with ``desc_data`` stable until accepted
   * - ``desc_ready``
     - in
     - descriptor accepted in a cycle where both are 1
   * - ``desc_data[127:0]``
     - out
     - descriptor

A trigger set is one trigger descriptor followed by one user descriptor for each granted station.
The descriptors of one set are never interleaved with another set's.

.. list-table:: Trigger descriptor (type 1)
   :header-rows: 1

   * - bits
     - field
   * - 127:124
     - type, 1
   * - 123:122
     - link
   * - 121:120
     - access category of the TXOP
   * - 119:115
     - user count, 1 to ``CANDIDATE_DEPTH``
   * - 114:111
     - random-access RU count
   * - 110:95
     - AP duration charged, in microseconds
   * - 94:79
     - TXOP remaining before this set, in microseconds
   * - 78:71
     - set number, counting sets sent on this link modulo 256; 0 for the link's first set after reset
   * - 70:0
     - 0

.. list-table:: User descriptor (type 2)
   :header-rows: 1

   * - bits
     - field
   * - 127:124
     - type, 2
   * - 123:122
     - link
   * - 121:120
     - access category of the TXOP
   * - 119:110
     - station
   * - 109:98
     - queue size from the status memory
   * - 97:96
     - station's access category from the status memory
   * - 95:80
     - granted duration, in microseconds
   * - 79:76
     - position in the set, from 0
   * - 75
     - last user of the set
   * - 74:0
     - 0

.. list-table:: Cancel descriptor (type 3)
   :header-rows: 1

   * - bits
     - field
   * - 127:124
     - type, 3
   * - 123:122
     - link
   * - 121:79
     - 0
   * - 78:71
     - set number of the cancelled set
   * - 70:0
     - 0

A cancel descriptor tells the TX builder to drop a set whose arm ended without a transmission, as described under Building a set.

Power-save control and the link's stop sequence are described under Power save.

Building a set
~~~~~~~~~~~~~~

At the end of each sweep of link N the sorted candidate list of that sweep goes to the builder's list buffer for link N.
It replaces the buffered list unless a set from that list is being sent, from the load of its trigger descriptor to the load of its last user descriptor.
In that case the new list is dropped and counted in ``LIST_DROP``.
A set that has been sent in full empties the buffer, and a list with no candidates replaces the buffer too and leaves it empty.
While the link is stopping or stopped, its buffer is emptied and its lists are discarded without a count.

A buffered list is sent once the link's ledger is open, which happens when the link's EDCA engine arms a transmission (see Contention).
At most one set is sent for each arm.
Let R be the TXOP remaining in the ledger, A the link's ``GRANT.ap_us`` and S its ``GRANT.user_us``:

- If R < A, no set is sent for this arm and the list stays buffered.
- Otherwise the trigger descriptor charges A, and the users are granted in list order, each min(S, R') where R' is what remains. Users that would get 0 are refused: they are not sent and stay due.
- The trigger descriptor's user count is the number of users sent. The random-access RU count is min(``RA.max``, ceil(U/2)), where U is the count of due stations with unknown buffer status in the sweep that made the list.

A set with no users (an empty list) is not sent.
The three links are served in round-robin order of sets, starting after the link last served (link 0 first after reset), and only a link whose ledger is open and whose list is buffered takes part.
The builder takes up a set only when ``desc_`` holds no descriptor, no cancel is owed and no list is on its way to the builder, so a link that becomes ready while another set holds the stream takes its turn.
It reads R, A and S in the cycle after it takes up the set, then its users' status words, one per cycle, and it takes ``RA.max`` when it loads the trigger descriptor.
The set keeps each value from the moment it is taken to its last user: a write of ``GRANT``, ``RA`` or a TXOP limit after that moment, or a later update of a status word, does not change the set.
If before its trigger descriptor is loaded the link's list is replaced, its ledger closes, the link starts to stop or a cancel becomes owed, the set is given up and the next set is chosen in the same round-robin order, starting after the link last served.

Reloads and cancels
~~~~~~~~~~~~~~~~~~~

The trigger timers of a set's users are reloaded with the link's ``TRIG_INTERVAL`` when the link's TX started (type 4) is taken for the arm that the set was sent for.
The value written is the one that ``TRIG_INTERVAL`` holds when the lane applies the reload, so a write of the register while a reload waits reaches that reload.
A user descriptor accepted after that TX has started is reloaded at its acceptance.
A set whose TX started is never cancelled.

The arm can instead end with TX not started (type 6), a discarded arm or a PHY reset of the link.
If the set's trigger descriptor has been accepted by then, or is waiting on ``desc_``, no user of the set is reloaded and its stations stay due.
The builder finishes the set and then sends a cancel descriptor for the link, ahead of any new set of any link.
The cancel is not charged to the ledger, does not advance the set number, and is counted in ``DESC_COUNT``.
While it waits, the link is not idle for power save and the common region does not stop.
An arm for which no set was sent (an empty list, or R < A) gives no cancel.

Pending stations
~~~~~~~~~~~~~~~~

A station is pending on its link from the acceptance of its user descriptor until its reload is pushed to its lane, or, if its set is cancelled, until the cancel descriptor is accepted.
When a sweep's list reaches the builder, every candidate that was pending at any time from that sweep's start to the list's arrival is removed from it, and the other candidates keep their order.
Stations below the list's ``CANDIDATE_DEPTH`` entries do not move up, and the random-access RU count stays as the sweep found it.
A list left without candidates is handled as an empty list.
This keeps a station out of the next set while its reload waits behind a sweep.

EDCA and the PHY event ports
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``phyN_event_valid``
     - in
     - event valid for one ``clk_phyN`` cycle; there is no back-pressure
   * - ``phyN_event_data[39:0]``
     - in
     - event
   * - ``phyN_tx_request``
     - out
     - one ``clk_phyN`` cycle: start the armed transmission now
   * - ``phyN_tx_ac[1:0]``
     - out
     - access category of the request, valid with ``phyN_tx_request``

.. list-table:: Event word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 39:36
     - type
     - 1 slot boundary with the medium idle; 2 medium busy; 3 medium idle again; 4 TX started; 5 TX ended; 6 TX not started; others ignored
   * - 35:34
     - access category
     - of a TX event
   * - 33
     - success
     - of a TX ended event
   * - 32:0
     - reserved
     - ignored

Events of one link are taken in order, at most one every ``clk_phyN`` cycle.
Access categories are numbered by priority: 0 background, 1 best effort, 2 video, 3 voice.

Contention
~~~~~~~~~~

Each access category (AC) of a link has an AIFS counter, a backoff counter and a contention window exponent (ECW).
It uses the MU-EDCA parameter set while at least one active station of the link had a nonzero MU-EDCA timer for that AC in the link's last completed sweep, else the normal set.
An AC whose AIFSN is 0 in its current set does not contend.
An AC contends only while the builder holds an unsent list of the link with at least one candidate of that AC, and never while the link is stopping or stopped.

- After reset each AC has ECW = ECWmin, backoff 0 and AIFS = AIFSN.
- Medium idle again (type 3) loads AIFS = AIFSN into every AC.
- A slot boundary (type 1) first decrements, for every AC, the AIFS counter if it is nonzero, else the backoff if it is nonzero.
- Then an AC "expires at the next boundary" if it contends and its AIFS and backoff would both be 0 after one more decrement.
  Of the ACs that expire, the highest wins and the link arms for it.
  Each other AC that expires suffers an internal collision: its ECW becomes min(ECW + 1, ECWmax) and it draws a new backoff.
- While an arm is outstanding or a TX is in progress, slot boundaries do not advance the counters.

The arm carries the count of busy events (type 2) that the PHY side had seen when it sent the slot event.
At the next slot boundary event, the PHY side raises ``phyN_tx_request`` with the armed AC if the count still matches, which is the case unless a busy event came in between.
A stale arm is discarded at the PHY side and reported to the core as a discarded arm, immediately before the slot or busy event that discarded it.
An arm that reaches the PHY side in the same cycle as a slot event waits for the next slot event.
The request is high in the ``clk_phyN`` cycle after the one in which the slot event is sampled at the port register, so it leaves the block two ``clk_phyN`` edges after the event is presented.

After a request the PHY answers with TX started (type 4) and then TX ended (type 5), or with TX not started (type 6).

- TX ended with success: ECW = ECWmin and a new backoff.
- TX ended without success: ECW = min(ECW + 1, ECWmax) and a new backoff.
- TX not started, a discarded arm or a PHY reset of the link: ECW unchanged and a new backoff.

An outcome applies to the AC that was armed, and the event's AC field is not used.
TX started, TX not started and a discarded arm are ignored unless an arm is outstanding, and TX ended is ignored unless a TX is in progress.
If a write of ``LFSR_SEED`` and a draw meet in one cycle, the draw uses the old value and the LFSR then takes the seed.

A new backoff is ``lfsr & (2^ECW - 1)``, where ``lfsr`` is the link's 16-bit Galois LFSR (taps 0xB400), stepped once before each draw.
It starts from ``LFSR_SEED`` at reset and when that register is written.
A write while the link is stopped reseeds the LFSR when the link restarts.
Simultaneous draws on one link take values in AC order from 0 to 3.

TXOP ledger
~~~~~~~~~~~

Each link has one ledger, which holds the AC of the arm.
It opens when the engine arms, with the TXOP limit of the armed AC's current parameter set as its remaining time.
The trigger and user descriptors of a set are charged in the cycle after they are accepted on ``desc_``, and a cancel is never charged.
A descriptor accepted after the TXOP has closed is not charged.
It closes on a TX ended that the engine takes, and is refunded and closed on a TX not started or a discarded arm that the engine takes, or on a PHY reset of the link.
An event that the engine ignores (see Contention) leaves the ledger as it is.
``LEDGER_LAST`` shows the charge of the last closed TXOP of each link and its AC. After a refund the charge reads 0 and the AC is that of the refunded TXOP.

The charges of a set stop when its link arms again.
A descriptor accepted in the same cycle as the next arm belongs to the TXOP that has closed and is not charged.
The new TXOP therefore opens with its whole limit, its trigger carries that limit, and its ``LEDGER_LAST`` shows only the charges of its own set.

Sweep and contexts
------------------

Each link keeps a 64-bit context for each of its 1,024 stations.

.. list-table:: Context word
   :header-rows: 1

   * - bits
     - field
   * - 63
     - active on this link
   * - 62
     - buffer status known
   * - 61:60
     - access category of the buffer status
   * - 59:48
     - queue size, 256-byte units
   * - 47:40
     - MU-EDCA timer, AC 3, in units of 8 TU
   * - 39:32
     - MU-EDCA timer, AC 2
   * - 31:24
     - MU-EDCA timer, AC 1
   * - 23:16
     - MU-EDCA timer, AC 0
   * - 15:0
     - trigger timer, in slots

A slot boundary event on link N starts a sweep of the link's 1,024 contexts if no sweep of the link is running or waiting to start; otherwise it is counted in ``SWEEP_SKIP``.
The sweep starts once the lanes are between updates, no trigger reload is queued for the link and any refill of the link has been applied.
While it waits, the lanes keep applying their queues as long as a reload is queued.
A reload that reaches the link while the sweep waits is therefore in the context that the sweep reads, and a station whose reload comes later stays out of that sweep's list as a pending station.
The sweep reads and writes back every context once, in 512 ``clk_core`` cycles.
For an active context it:

- decrements the trigger timer, stopping at 0;
- decrements every nonzero MU-EDCA timer if an 8 TU tick has occurred since the link's previous sweep started (the tick period is ``MU_TICK`` ``clk_core`` cycles, and ticks counted while the link was stopped are taken by the refill instead);
- marks the station due when the trigger timer is 0 after the decrement and the buffer status is unknown or shows a nonzero queue size.

A due station with a known buffer status is a candidate, with its queue size as key.
A due station with an unknown buffer status is counted for random access and is not a candidate.
The list holds the ``CANDIDATE_DEPTH`` candidates with the largest keys, ordered by key from largest, and by station number from lowest among equal keys.
Inactive contexts are written back unchanged.

Updates from the queue manager, trigger timer reloads and indirect accesses wait in the context's update queue during a sweep and are applied after it, in the order in which they arrived, apart from the reloads applied while a sweep waits to start.
Updates that arrive in one cycle are ordered reload first, then software, then queue manager.
A sweep therefore reads the context as it stood when the sweep began.

Registers
---------

The register port is AXI4-Lite with 16-bit addresses and 32-bit data, clocked by ``clk_cfg``.
``axi_awprot`` and ``axi_arprot`` are ignored.
Each read or write reaches one register.
Byte strobes select the bytes written, and a write of ``IND_CMD`` starts a command only if ``axi_wstrb[0]`` is set.
Registers are decoded from address bits 15:2, so an access at byte offset 1, 2 or 3 of a word reaches the register of that word and is answered as the aligned access would be.
If a read and a write are both ready in one cycle, the write is done first and the read returns the written value.
An address that holds no register answers SLVERR, reads returning 0.
A write to a read-only register is answered OKAY and changes nothing.
Bits outside a register's fields read as 0 and ignore writes, the bits 15:12 of ``EDCA`` and ``MU_EDCA`` among them.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x43414537
     - block identification
   * - 0x0004
     - ``MU_TICK``
     - RW
     - 0x00640000
     - [23:0] ``clk_core`` cycles per 8 TU (6,553,600)
   * - 0x0010
     - ``PS_REQ``
     - RW
     - 0
     - [2:0] stop request per link
   * - 0x0014
     - ``PS_STATUS``
     - RO
     - 0
     - [2:0] link stopped; [6:4] link stopping or restarting; [8] common region stopped
   * - 0x0020
     - ``IND_ADDR``
     - RW
     - 0
     - [9:0] station; [13:12] link; [16] target (0 context, 1 buffer status)
   * - 0x0024
     - ``IND_WDATA0``
     - RW
     - 0
     - write data [31:0]
   * - 0x0028
     - ``IND_WDATA1``
     - RW
     - 0
     - write data [63:32]
   * - 0x002C
     - ``IND_CMD``
     - RW
     - 0
     - write 1 to [0] to read, 1 to [1] to write, both to write; [1:0] read back as last written while busy was 0; [31] busy, [30] error (RO)
   * - 0x0030
     - ``IND_RDATA0``
     - RO
     - 0
     - read data [31:0]
   * - 0x0034
     - ``IND_RDATA1``
     - RO
     - 0
     - read data [63:32]

Each link N has a block at 0x0100 + 0x100 N:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00 + 4 AC
     - ``EDCA[AC]``
     - RW
     - see below
     - normal set: [3:0] AIFSN; [7:4] ECWmin; [11:8] ECWmax; [31:16] TXOP limit in microseconds
   * - 0x10 + 4 AC
     - ``MU_EDCA[AC]``
     - RW
     - see below
     - MU-EDCA set, same fields
   * - 0x20
     - ``TRIG_INTERVAL``
     - RW
     - 16
     - [15:0] trigger timer reload, in slots
   * - 0x24
     - ``GRANT``
     - RW
     - 0x00320064
     - [15:0] ``user_us``, 100; [31:16] ``ap_us``, 50
   * - 0x28
     - ``RA``
     - RW
     - 4
     - [3:0] ``max`` random-access RUs
   * - 0x2C
     - ``LFSR_SEED``
     - RW
     - 0xACE1
     - [15:0] nonzero seed; a write reseeds the LFSR
   * - 0x40
     - ``SLOT_COUNT``
     - RO
     - 0
     - slot boundary events
   * - 0x44
     - ``TX_COUNT``
     - RO
     - 0
     - TX requests raised
   * - 0x48
     - ``ARM_DROP``
     - RO
     - 0
     - arms discarded at the PHY side
   * - 0x4C
     - ``DESC_COUNT``
     - RO
     - 0
     - descriptors accepted
   * - 0x50
     - ``SWEEP_SKIP``
     - RO
     - 0
     - slot events that found a sweep running
   * - 0x54
     - ``LIST_DROP``
     - RO
     - 0
     - lists dropped because the buffered list was being sent
   * - 0x58
     - ``SWEEP_CYCLES``
     - RO
     - 0
     - [9:0] cycles from the first read to the last write-back of the last sweep, plus one; [25:16] the largest seen
   * - 0x5C
     - ``LEDGER_LAST``
     - RO
     - 0
     - [15:0] microseconds charged in the last closed TXOP; [17:16] its AC
   * - 0x60
     - ``ENGINE``
     - RO
     - see fields
     - [15:0] ECW of each AC, AC 0 in [3:0]; [19:16] MU-EDCA set in use per AC; [20] arm outstanding; [21] TX in progress; [22] ledger open

Reset values of the parameter sets:

.. list-table::
   :header-rows: 1

   * - AC
     - normal AIFSN, ECWmin, ECWmax, TXOP
     - MU-EDCA AIFSN, ECWmin, ECWmax, TXOP
   * - 0 background
     - 7, 4, 10, 2528
     - 9, 8, 10, 2528
   * - 1 best effort
     - 3, 4, 6, 2528
     - 8, 8, 9, 2528
   * - 2 video
     - 2, 3, 4, 4096
     - 5, 6, 7, 4096
   * - 3 voice
     - 2, 2, 3, 2080
     - 5, 5, 6, 2080

Counters are 32 bits and wrap.
They count in ``clk_core`` and are read as stable values.

Indirect access
~~~~~~~~~~~~~~~

Software reads or writes one context or one status word through ``IND_ADDR``, ``IND_WDATA0``, ``IND_WDATA1`` and ``IND_CMD``.
A command is taken when ``IND_CMD`` is written with bit 0 or 1 set while busy is 0; a command written while busy is 1 is ignored.
Busy stays 1 until the access has been applied.
A context write replaces the whole word.
A status write replaces the status word of the station from ``IND_WDATA0``, and a status read returns it in ``IND_RDATA0`` with ``IND_RDATA1`` at 0.
A status write changes the status memory alone. A link's contexts take it at the link's next refill, and a write during a refill only if it comes before the station's refill copy.
An indirect context access to a link that is stopping, stopped or refilling, or to link 3, completes at once with error bit 30 set, and the write of ``IND_CMD`` that started it is answered with SLVERR.
Every command that is started sets or clears bit 30.

.. list-table:: Status word
   :header-rows: 1

   * - bits
     - field
   * - 31:18
     - 0
   * - 17
     - buffer status known (set by a buffer status report or a write)
   * - 16:14
     - links
   * - 13:12
     - access category
   * - 11:0
     - queue size

Power save
----------

Writing 1 to ``PS_REQ`` bit N stops link N.
The stop request takes effect in the cycle in which the link's stopping bit rises.
The engine stops issuing to the link first: the link's indirect context accesses answer SLVERR, queue-manager updates skip it, its EDCA engine arms no new transmission and the builder sends no new set for it.
Once every issued request has been applied, the link's sweep and queues are idle, no arm is outstanding, no TX is in progress, no cancel of the link waits and no PHY event is being delivered to its EDCA engine, its clock stops and ``PS_STATUS`` bit N becomes 1.
While it is stopped, its PHY port takes events without delivering them, keeps the medium state (busy or idle) and raises no TX request.
On restart it delivers one medium idle event (type 3) if the medium is idle.

Writing 0 restarts the link.
Its clock starts and every context is refilled from the status memory.
A station whose status word has the link's bit set becomes active with the word's queue size, access category and known flag, and its timers lose the time spent stopped (below).
A station associated on the link after the stop request gets trigger and MU-EDCA timers of 0 instead.
A station without the bit becomes inactive on the link.
Queue-manager updates, trigger reloads, arms and new sets resume when the refill begins, and slot events start sweeps again from then on. A sweep that a slot event starts during the refill waits until the lanes have applied the refill.
Indirect context accesses are refused until the refill is done and the stopping bit clears.
Queue-manager updates keep reaching a refilling link in order with the refill, so an update that follows a station's refill copy stays in its context.
The refill reads each status bank ahead of queue-manager updates and software accesses, so while it runs an update or an indirect status access can wait, and ``qm_ready`` can fall for updates of every link.

A 0 written while the link is still stopping lets the stop complete, and the link then restarts with a refill. A 1 written while it refills lets the refill complete, and the link then stops.
The common region stops when all three links are stopped, the builder holds no list, ``desc_valid`` is 0, no TXOP is open and no cancel waits.

Slot events and ticks during a stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot event that reached the link before the stop request is swept as usual.
A sweep that is waiting to start at the stop request still runs, and the link does not stop before it is done.
From the stop request until the refill begins, slot events start no sweep.
Each one is counted, up to 65,535, also across a PHY reset of the link, and the refill subtracts the count from every trigger timer, stopping at 0.
An 8 TU tick that comes while the link is stopping is applied by the first sweep after the restart.
The ticks while it is stopped are counted, up to 255, and the refill subtracts them from every MU-EDCA timer.

Outcomes of requests that meet
------------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a sweep and queued updates of one context
     - the sweep reads the value from before the updates; the updates are applied after the sweep in arrival order
   * - a trigger reload queued while a sweep waits to start
     - the lanes apply their queues up to the last reload before the sweep starts, so the sweep reads the reloaded timer
   * - software access, queue-manager update and trigger reload of one context in one cycle
     - applied in the order reload, software, queue manager
   * - queue-manager write and builder read of one status word in one cycle
     - the builder reads first and sees the old word; the write follows
   * - refill read and queue-manager update or software access of one status bank in one cycle
     - the refill read goes first; the update or access waits
   * - a queue-manager update accepted but still waiting for its status bank, and a later indirect status read of that station
     - the read can return the word from before the update (during a refill the update can wait hundreds of cycles)
   * - a queue-manager update waiting for lane credits, and a later indirect context access of that station
     - the two reach the lane in either order
   * - two links with sets ready for the descriptor stream
     - round-robin by set, starting after the link served last, chosen when the stream is free
   * - AXI4-Lite read and write of one register in one cycle
     - the write is done first; the read returns the written value
   * - indirect context access to a stopping, stopped or refilling link
     - SLVERR, nothing is applied
   * - a new list while the buffered list of that link is being sent
     - the new list is dropped and counted in ``LIST_DROP``
   * - a list that reaches the builder with candidates that were pending during its sweep
     - those candidates are removed; the others keep their order, and the RA count is unchanged
   * - an arm discarded, or ending in TX not started or a PHY reset, after its set's trigger was accepted or shown
     - no user of the set is reloaded; the set is finished, and a cancel descriptor follows it ahead of any new set
