Functional ECO of release 1.1 (ledger-1, ledger-2)
=================================================

Release 1.0 charges the last descriptor of a set to the new TXOP when that descriptor is accepted on ``desc_`` in the same cycle as the next arm of its link (Marmolada-CAE design review, Weaknesses found after RTL freeze, 5).
The charge register ``charge_pending`` of the builder takes ``accept & charge_enable & ~desc_cancel``, and ``charge_enable`` clears only one cycle after the arm, so the ledger, which opens at the arm, books the grant against the new TXOP one cycle later.
Release 1.1 does not charge that descriptor (Marmolada-CAE interface, TXOP ledger).
The fix ANDs the charge register's input with the inverse of the arm of the descriptor's link, ``~arm_valid[desc_link]``, and is the patch ``eco/ledger_rtl.patch``.
It is made as an ECO on release 1.0's final database, whose RTL, scripts and figures stay as they are.

Test first
----------

The directed test ``ledger_race`` went into the bench patch ``eco/ledger_bench.patch`` before any RTL change, with the reference model's settled rule: a descriptor accepted in the arm cycle of its link is charged to no TXOP.
Each link's trial holds the last user of a two-user set on ``desc_`` while the TX of its arm starts and ends, lets the next slot event arm the link inside the running sweep, and raises ``desc_ready`` for exactly the predicted arm cycle.
A hit counts only when the held user is accepted at that edge, every link must hit, and three trials run on each link.
It runs in the bench run ``+test=ledger,ledger_race``.

On release 1.0's RTL it failed on every trial of all three links, with 30 errors (three checks a trial, and the closing counter check of each link):

.. code-block:: text

   ERROR cycle 7682: link 0 trigger after the race carries TXOP 1850, expected 2000 (limit 2000)
   ERROR cycle 8231: read of 015c LEDGER_LAST link 0, TXOP opened in the race cycle gave 000201ea, expected 00020154 (checked bits ffffffff)
   LEDGER RACE hits: link 0 3 of 3, link 1 3 of 3, link 2 3 of 3
   BENCH FAIL (30 errors)

The raced grant of 150 us was charged to the new TXOP, whose trigger then carried 2000 less 150, and whose ``LEDGER_LAST`` read 490 for 340.
With the fix every run of the bench passes, in 11.2 s of simulation for the 12 runs together.
The model change also makes the builder hold a list only until the last user of its set is loaded, as the interface states, because the list of the second arm has to arrive while that user waits.

Plan from synthesis
-------------------

We synthesized the patched RTL with the flow's own synthesis script and compared the netlist with release 1.0's, module by module.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - ``cae_common``
     - other modules
   * - release 1.0 (synth-d4)
     - 86,872
     - 11,347
     - 15,557
     - as below
   * - patched RTL, first form
     - 86,973
     - 11,347
     - 15,612 (+55)
     - one ``cae_link`` +46, the rest unchanged
   * - patched RTL, as released
     - 86,882
     - 11,347
     - 15,567 (+10)
     - unchanged

The register names are the same in all three, so no register is added and the scan chains stay as they are.
ABC maps the cones again from scratch, so a resynthesized netlist differs by more cells than the change needs.
The first form of the patch read ``arm_valid[desc_link]``, whose value for ``desc_link`` of 3 is undefined, and a partial sign-off run on ledger-2 found the ECO's netlist different from that synthesis in the next state of ``charge_pending`` alone.
The released patch picks the arm by an explicit mux (``desc_link[1] ? arm_valid[2] : arm_valid[desc_link[0]]``), which is what the ECO's gates do for every select value, and equivalence then passed with 11,352 of 11,352 registers.
The change itself is one gate level in front of the D input of ``u_common/u_builder.charge_pending``, with the arm picked by the two ``desc_link`` bits:

.. code-block:: text

   keep_low = desc_link[0] ? ~arm_valid[1] : ~arm_valid[0]
   keep     = desc_link[1] ? ~arm_valid[2] : keep_low
   D        = D_old & keep

Every flop is an SDFHx1 with only QN, so the flops' QN nets give the inverted arms and select bits, and two inverters give the select bits.
The plan was five gates (INVx1 twice, AO22x1 twice and AND2x2), all LVT like the repair cells, and the goals of the ECO's sign-off configuration were set from it before the run.
They first counted the four fillers and the five fill cells, and a minimum of reroutes, and the partial sign-off run on ledger-2 showed that the frozen comparison leaves fill out and counts a net as rerouted only where its wires differ.
The goals were then restated in those terms, from the same plan, before the sign-off run:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - reason
   * - ``cells_added``
     - 5
     - the five gates
   * - ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - every cell of release 1.0 keeps its place and size, and fill is not counted
   * - ``nets_rerouted``
     - at most 90
     - the six nets that gain or change a load, the five new nets, and 79 signal nets cut on a GCell line inside a pin (below)

The core is filled, so each new gate takes the place of the nearest fill or decap cell at least as wide as itself, with the smallest spare width first, within 10 um of the charge register.
A dry run of the edit put the gates between (82.0, 104.8) and (84.0, 106.1) um, in the places of ``FILLER_387_1514``, ``FILLER_388_1524``, ``FILLER_389_1540``, ``FILLER_390_1551`` and ``FILLER_392_1548``, and the legalizer, with every other cell locked, moved none of them.

Routing
-------

ledger-1 took up the wires of the 11 nets and ran the router with every other wire in place.
It stopped after 14 minutes of its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_link2/status_valid\[0\]$_SDFF_PN0_/SE does not have access point

This is the router fault of the release flow's ECO rounds (``eco_router_pin_access`` in the pending list): the flop was not touched, and its SE wire ends on a GCell line inside the pin.
The release flow's second and third rounds meet it by taking up every signal net with such a wire end, and clock nets keep their wires.
ledger-2 does the same with the same procedure, read from the second round's script, which found 79 signal nets and kept 23 clock nets.
A cell that the router names is not moved, as the release rounds do, because that would break the frozen placement.

ledger-2 routed in six passes (908, 150, 93, 15, 15 and 0 violations) in 51 minutes on 8 threads, with a peak of 35.8 GB, and the fill step placed the four planned one-site fillers.
The edit itself and the legalizer took under a minute of the run, which reads release 1.0's database in 2 minutes and spends the rest in the router's pin access and passes.

Timing on the ECO's extraction
------------------------------

The ECO's timing stage extracted ledger-2's routed database and timed it one session a mode and corner, as the release flow's ECO check does, and any negative slack would have failed it.
Release 1.0's figures are those of its own ECO check on eco-15's extraction after the Vt stage.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - release 1.0, setup and hold
     - ledger-2, setup and hold
     - ledger-2, paths through the new AND gate, setup and hold
   * - func, SS
     - +42.9 ps, +22.9 ps
     - +42.8 ps, +22.9 ps
     - +493.7 ps, +77.3 ps
   * - func, TT
     - +266.3 ps, +12.8 ps
     - +266.3 ps, +12.8 ps
     - +550.9 ps, +58.1 ps
   * - func, FF
     - +367.5 ps, +3.1 ps
     - +367.5 ps, +3.5 ps
     - +585.1 ps, +41.8 ps
   * - shift, SS TT FF
     - +4,393.0 ps, +3.1 ps
     - +4,392.8 ps, +3.5 ps
     - +6,463.4 ps, +45.5 ps

The worst paths of the block are those of release 1.0, and the new gates add about 21 ps (the AND2x2) to the charge register's input, whose worst setup path at SS starts at ``desc_ready``.
The small moves of the worst setup and hold figures come from the 79 signal nets that the router took up and routed again.

Sign-off
--------

signoff-8 was ``make signoff`` from a clean clone of ``c09a7e4`` with the build folder of the earlier runs.
Every stamp of release 1.0's stages matched, so release 1.0's database was taken as built, and every stamp of the ECO's stages matched too, so ledger-2's database, extraction and timing check were taken as they were; only the synthesis of the patched copy ran again, since its file list was spelled differently, and gave the same netlist.
The two configurations then ran side by side, each followed by its own checks and views.

.. code-block:: text

   SIGNOFF PASS cae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cae_ledger: 30 passed; not applicable: antenna, rebuilt, levels, record

``cae_ledger`` wrote its figures to ``runs/signoff.csv`` (``--record``), so its record check had nothing to compare in this run.
Its frozen check found the ports, pins, pin order, outline, clock tree and placement of release 1.0 unchanged, with 5 cells added, none removed, moved or resized, and 60 nets rerouted, and its goals passed.
The fault that plants the released RTL back failed the bench run ``+test=ledger,ledger_race`` with 30 errors, the first ``link 0 trigger after the race carries TXOP 1850, expected 2000``.
Equivalence with the patched RTL resynthesized passed on 11,352 of 11,352 registers and 181 outputs, and the RTL check on 7 of 7 items.
The mutant check drew the same 30 and 20 mutants as on release 1.0 and caught 26 and 20, with the same four survivors (Marmolada-CAE design review, Surviving mutants).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-8, ``cae``)
     - release 1.1 (signoff-8, ``cae_ledger``)
   * - setup, worst (func, SS)
     - +42.864 ps
     - +42.779 ps
   * - hold, worst (func FF and shift FF)
     - +3.127 ps
     - +3.470 ps
   * - placed cells, cell area
     - 87,668, 12,105.09 um2
     - 87,673, 12,105.53 um2
   * - wire length, vias
     - 627,638.5 um, 989,921
     - 627,892.6 um, 990,082
   * - power, workload
     - 132.930 mW
     - 132.930 mW
   * - IR drop, DRC deck, LVS
     - 1.10%, pass, pass
     - 1.10%, pass, pass
   * - ``clk_core`` insertion and skew at SS (own check)
     - 346.8 ps, 68.9 ps
     - 347.1 ps, 69.1 ps
   * - ``clk_cfg`` insertion and skew at SS (own check)
     - 363.8 ps, 40.2 ps
     - 363.5 ps, 40.2 ps
   * - utilization over the L, SLVT share (own checks)
     - 57.48%, 0.07%
     - 57.48%, 0.07%

Every own check passed on both layouts: clock insertion and skew per domain and region at SS, TT and FF, utilization, SLVT share, scan chains (16 chains of 709 or 710 flops) and their shift, the four-state simulation (release 1.1's on its patched RTL) and port pins on their tracks.
The clock slew check printed NOT CHECKED in both modes of both layouts, because neither SDC sets a clock-path slew limit; the sign-off command's clocks check judges clock pin slew.

signoff-8 then built release 1.1's views (views-9) in ``build/views_ledger``, with the early models, and every read-back check passed; the late and early models read as a pair agree with the flat block within 9.3 ps on the latest figures and within 0.01 ps on the rest (runs, Hand-off views of the signed layout, Views of both releases).
Its LEF equals release 1.0's byte for byte.
``make signoff`` ended without an error after 2 h 8 min.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- ``signoff run --release`` was not run on release 1.1.
- The race test is not run on the ECO's netlist with delays; the gate simulation of the sign-off command runs it on the final netlist without delays and passed.
- The paths of a TXOP closed by TX not started, a discarded arm or a PHY reset ahead of the race are not tested.
- On release 1.1 the ledger's remaining time after a charge has no reader, so the subtraction of each link is dead logic; it was left in, since removing it is an RTL change beyond the fix.
