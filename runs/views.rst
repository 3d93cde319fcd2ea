Hand-off views of the signed layout (views-1)
=============================================

The views of ``cae`` for SoC integration were built by ``make views`` from eco-9's final database as signed by signoff-2 (``build/flow/final.odb``, md5 ``87aecacc4c5fe8e1fb5be64437caf560``, and its GDS, md5 ``e463669f19edda9faa81ffdafabf8770``).
The scripts are those of ``flow/views.mk`` and ``flow/views/`` on the working state of main at ``1ac2521``, which holds the same flow and layout as ``0e4b931``.
Other stage scripts had uncommitted edits at the time, so the stamps would have rebuilt every stage, and we ran ``make -j2 -o build/flow/final.odb -o build/flow/cae.gds views`` and ``make -o build/flow/final.odb -o build/flow/cae.gds views-check-bad`` to take the database as signed.
The models and the flat references took 11 minutes, the read-back checks 2.5 and the bad inputs one.

Every view was written, and ``views-check`` ends in ``views-check: FAIL`` on two counts, neither of them in the scripts: 131 pins of the signed layout lie off their tracks, and the models give the outputs' earliest arrivals too late.
The bad inputs all failed as planted (``views-check-bad: PASS``).

Views
-----

.. list-table::
   :header-rows: 1

   * - file in ``build/views``
     - content
   * - ``cae.gds``
     - the flow's GDS with fill, copied byte for byte
   * - ``cae.lef``
     - abstract: 234.36 um box, 491 signal pins on M4 and M5, VDD and VSS on the M8 and M9 straps (38 and 39 of each), obstructions on M1 to M7 over the L only
   * - ``cae.v``, ``cae_pg.v``
     - netlist without taps and fill (equal to the flow's ``final.v``), and with supply pins and every cell, decaps included, for LVS
   * - ``cae_SS.lib``, ``cae_TT.lib``, ``cae_FF.lib``
     - timing models, functional mode, one OpenROAD session per corner
   * - ``cae_SS.spef``, ``cae_TT.spef``, ``cae_FF.spef``
     - one extraction, linked under three names
   * - ``cae_func.sdc``, ``cae_shift.sdc``
     - the modes' constraints as the timer held them on the final database with propagated clocks

The notch is left to the parent by the obstructions alone: each of M1 to M7 has two rectangles, the south arm (0 to 234.36 by 0 to 106.11 um) and the west arm (0 to 106.11 by 106.11 to 234.36 um).
The technology LEF has no overlap layer, so the outline cannot be given as a polygon.
A placer that cuts its rows at a macro's box will still leave the notch empty, so the parent must cut them around the L, or place the TX builder there as a block of its own.
The 130 ``desc_`` pins and ``clk_core`` sit on the inner edges of the notch, inside the box.

Sign-off extracts once with the kit's only rule file (``rcx_patterns.rules``, model index 0) and reads that SPEF at SS, TT and FF.
We do the same, and the extraction equals sign-off's ``parasitics/SS.spef`` byte for byte but for the date line.
The corner SPEFs therefore hold nominal parasitics, and only the Liberty corners differ.
Flat names keep their slashes, which a netlist reader takes for hierarchy, so the hand-off SPEF escapes them (``u_status\/_2356_``) under the divider ``/``, where sign-off's form uses the divider ``|``.

The constraints are written by ``write_sdc`` at SS, so the input and output delays name the reference pins that ``at_mean_arrival`` chose, and the files no longer source ``/opt/signoff/sdc.tcl``.
That procedure picks each reference pin to be right at every corner, so one file serves SS, TT and FF.

Timing models
-------------

The models are written from the functional SDC less its ``set_driving_cell`` line, since ``write_timing_model`` counts the port driver into every arc.
``write_timing_model`` writes arcs only against clocks whose source is a port, and the AXI4-Lite ports had none against ``clk_cfg``, which starts at the divider gate.
The model sessions therefore remove ``clk_cfg`` after reading the SDC, and ``clk_core`` reaches the same registers through the gate.
The AXI4-Lite arcs are then against the rising edge of ``clk_core``, and only every second one captures or launches, so the SoC must give those paths two ``clk_core`` cycles.
The models hold no derates: the writer sets the SDC's aside while it measures.

The insertion delays of the clock trees are on each clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (rising edge, ps):

.. list-table::
   :header-rows: 1

   * - clock pin
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 232.5 to 320.2
     - 177.8 to 247.7
     - 147.0 to 209.0
   * - ``clk_phy0``
     - 83.3 to 96.8
     - 61.3 to 72.1
     - 49.0 to 58.6
   * - ``clk_phy1``
     - 101.0 to 111.5
     - 75.5 to 83.1
     - 61.1 to 66.9
   * - ``clk_phy2``
     - 160.7 to 202.0
     - 120.1 to 156.0
     - 97.5 to 130.5

The same latency is inside the other arcs: a setup or hold arc from ``clk_core`` is the margin at the port against the clock's edge at the pin, and a ``rising_edge`` arc to an output counts from that edge too.
OpenSTA subtracts the clock tree path from the clock-to-output arcs when the clock is ideal (``qm_ready`` at SS came out at 119.6 ps against 439.8), so the SoC must time the models with propagated clocks.

Comparison with the flat block
------------------------------

``flow/views/check_liberty.tcl`` loads each model in OpenSTA inside a wrapper with the netlist's ports, and measures each port the way the writer does: the setup and hold margin of an input against its clock pin, and the latest and earliest arrival at an output after its clock edge, with the SDC's 5 fF load.
``flow/views/flat.tcl`` measures the same on the flat block, from ``cae.v``, the corner's SPEF and the same SDC with propagated clocks, one corner per session, with the derates reset as in the model.
Ends at output ports are left out on both sides, and so are output paths that start at an input port, which the model keeps on separate combinational arcs (``scan_en`` to ``scan_out``).
Both sides gave the same ports at every corner: 147 inputs with a setup margin, 143 with a hold margin (the reset ports have none) and 122 outputs.

The tolerances are 1 ps for the input margins and 10 ps for the output arrivals.
The model's input margins come from the same timer on the same parasitics as the flat figures, so a difference beyond rounding would be a fault of the model.
An output arc is the driving cell's table shifted to the block's arrival, and at the SDC's 5 fF it gave latest arrivals 3 to 9 ps after the flat block's, the most at SS, which is pessimistic for setup at the SoC.

Worst difference, model less flat, over all ports (ps):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - output latest
     - output earliest
     - check
   * - SS
     - -0.01
     - 0.00
     - 9.33 (``axi_rdata[20]``)
     - 93.13 (``desc_data[125]``)
     - FAIL, 122 misses
   * - TT
     - 0.00
     - 0.01
     - 6.04 (``axi_rdata[20]``)
     - 70.00 (``desc_data[125]``)
     - FAIL, 122 misses
   * - FF
     - 0.01
     - 0.00
     - 4.37 (``scan_out[11]``)
     - 55.88 (``desc_data[125]``)
     - FAIL, 117 misses

Every miss is an earliest output arrival.
A model arc holds one table, written from the latest paths, and the earliest arrival that the SoC reads from it was 9 to 93 ps after the flat block's.
The SoC's hold checks on ``cae``'s outputs are optimistic by that much, and must not be taken from these models.
An early model per corner, for ``read_liberty -min``, is not written yet.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result on the views
     - bad input (``views-check-bad``)
   * - ``check_lef.tcl``, with ``cae.v`` and with ``cae_pg.v``
     - FAIL, 131 misses: names and directions agree with both netlists (491 and 493 ports), the box, straps and obstructions pass, but 131 signal pins are off their tracks
     - pin ``qm_valid`` removed: FAIL, ``qm_valid is a port of the netlist and no pin``
   * - ``check_liberty.tcl``, each corner
     - FAIL on the earliest output arrivals, above
     - setup of ``qm_valid`` 20 ps later: FAIL
   * - ``check_gds.py``
     - PASS: one top cell ``cae``, box 0 to 234.36 um, no shape in the notch beyond 0.1 um
     - 234.36 by 200 um box: FAIL
   * - ``check_spef.tcl``, the three files
     - PASS: no warning, no loaded net without parasitics (1,403 drivers of unloaded nets left out)
     - first net removed: FAIL
   * - ``check_sdc.tcl``, each mode
     - PASS: no warning on ``cae.v`` (5 clocks in func, 1 in shift)
     - ``tests/cases/views/unmatched.sdc``: FAIL, 3 warnings

The pins off track are ``clk_core`` and all 130 ``desc_`` pins on the notch's edges, centred at multiples of 0.576 um from its corner.
The project's own ``flow/checks/pin_tracks.tcl`` finds the same 131 on ``final.odb``.
The abstract must show the pins where the layout has them, so it cannot move them, and the views will pass only from a layout with those pins on track.

Not run or not checked
----------------------

- The LEF was not read by a placer or router at a parent level, and the notch was not filled by a placed TX builder.
- The shift mode has no timing model. Its constraints are written and checked only for loading.
- The SPEF corners are nominal, as at sign-off. No RC corner was extracted.
- ``cae_pg.v`` was loaded by OpenROAD and its pins compared, but no LVS ran against the GDS.

Views of the closure layout (views of signoff-3)
------------------------------------------------

``make signoff`` of signoff-3 built the views again from the final database of the flow of commit ``a79f7bb`` (route-5, eco-12 and the Vt stage).
Every view was written, and ``views-check`` ended in ``views-check: FAIL``:

- The LEF check could not run, ``ORD-2013`` at the first SLVT cell (``clkbuf_leaf_70_clk_cfg``), because it read only the LVT and RVT cell LEFs. With the SLVT LEF read as well (commit ``a09a0b1``), ``make views`` on the same views gave ``views_lef: PASS`` with both netlists, and no pin off its track.
- The models failed on the outputs' earliest arrivals only, as in views-1, though each corner was written in a session of its own from an SDC without the port driver:

.. list-table::
   :header-rows: 1

   * - corner
     - outputs over 10 ps
     - model minus flat, earliest output arrival
   * - SS
     - 122
     - 18.3 to 57.2 ps
   * - TT
     - 122
     - 12.6 to 34.2 ps
   * - FF
     - 115
     - 10.0 to 24.8 ps

- The GDS, SPEF and both SDCs passed, and ``views-check-bad`` passed on these views, each check failing on its bad input.

The model row stays in ``signoff/pending`` as a tool row, and the LEF row is closed.

Views of the final layout (views-6)
-----------------------------------

The views of the layout of signoff-6 (route-5, eco-13, eco-14 and the Vt stage, as the flow of commit ``715f1e5`` builds it) were built by ``make VIEWS=<scratch folder> -o build/flow/final.odb -o build/flow/cae.gds views`` from a clean clone of ``9295304``, beside signoff-6's own run and from the same final database, so that their figures were at hand before that run's ``make views`` ended.
``views-check`` ended in ``views-check: FAIL`` on the models alone:

- LEF: ``views_lef: PASS`` with both netlists, no pin off its track; its md5 (``3ac159beaf8dc71f773ed9e54ce32e48``) equals that of the views of signoff-3, since neither ECO round moved a pin or the outline.
- GDS, SPEF (three corners, no loaded net without parasitics, 1,461 drivers of unloaded nets left out) and both SDCs (5 clocks in func, 1 in shift): PASS.
- Models: the outputs' earliest arrivals are late, as before; the latest arrivals agree within 9.3 ps at SS, 6.0 at TT and 4.3 at FF, against the 10 ps tolerance.

.. list-table::
   :header-rows: 1

   * - corner
     - outputs over 10 ps
     - model minus flat, earliest output arrival
   * - SS
     - 122
     - 18.4 to 57.3 ps
   * - TT
     - 122
     - 12.7 to 34.4 ps
   * - FF
     - 115
     - 10.0 to 24.5 ps

``views-check-bad`` was not run on these views; it passed on the views of signoff-3, and its bad inputs do not depend on the layout.
The model row stays in ``signoff/pending`` as a tool row.

Views of the final layout (views-7)
-----------------------------------

The views of the layout of signoff-7 (route-5, eco-13, eco-14, eco-15 and the Vt stage, as the flow of commit ``5830039`` builds it) are those that signoff-7's own ``make signoff`` built with ``make views`` after the command and the own checks, from the signed-off final database.
``views-check`` ended in ``views-check: FAIL`` on the models alone, so ``make signoff`` exited 1 after ``SIGNOFF PASS`` and the passing own checks:

- LEF: ``views_lef: PASS`` with both netlists, no pin off its track; its md5 (``3ac159beaf8dc71f773ed9e54ce32e48``) equals that of views-6 and of the views of signoff-3, since no ECO round moved a pin or the outline.
- GDS, SPEF (three corners, no loaded net without parasitics) and both SDCs (5 clocks in func, 1 in shift): PASS.
- Models: inputs agree with the flat block within 0.01 ps, and the outputs' latest arrivals within 9.3 ps at SS, 6.0 at TT and 4.3 at FF, against the 10 ps tolerance; the outputs' earliest arrivals are late, as in views-6.

.. list-table::
   :header-rows: 1

   * - corner
     - outputs over 10 ps
     - model minus flat, earliest output arrival
   * - SS
     - 122
     - 18.3 to 57.3 ps
   * - TT
     - 122
     - 12.6 to 34.5 ps
   * - FF
     - 115
     - 10.0 to 25.0 ps

The model row stays in ``signoff/pending`` as a tool row.
``make views-check-bad``, run on these views after signoff-7 in the same clone, ended in ``views-check-bad: PASS``: each check failed on its bad input (a LEF without the pin ``qm_valid``, a model whose ``qm_valid`` setup is 20 ps later, a SPEF without one net, a GDS box of 234.36 by 200 um, and an SDC naming the port ``qm_vaild``), the model check with 123 misses, the 122 of the good views and the one put in.

Views of both releases (views-8 and views-9)
--------------------------------------------

signoff-8's ``make signoff`` built the views of release 1.0 (views-8, ``build/views``) and of release 1.1 (views-9, ``build/views_ledger``), each after its sign-off run and own checks, from the signed-off final databases.
From these views on, each corner also has an early model for ``read_liberty -min`` (``cae_SS_early.lib`` and the others).
It keeps the late model's cell, pins and arcs, and takes the flat block's earliest output arrivals, hold margins and earliest ``scan_en`` to ``scan_out`` delays into its tables, which ``flow/views/early.tcl`` measures one corner a session and ``flow/views/early_model.py`` writes.
The late model's check no longer judges earliest output arrivals, which ``write_timing_model`` takes from the latest paths; the early model's check and that of the pair, read as ``-max`` and ``-min``, judge them at the same tolerances.

Worst differences, model less flat block, in ps:

.. list-table::
   :header-rows: 1

   * - views and corner
     - late model: setup, hold, latest output
     - early model: hold, earliest output, earliest through
     - pair: latest and earliest output, latest and earliest through
   * - views-8, SS
     - -0.01, -0.01, +9.30
     - -0.01, 0.00, 0.00
     - +9.30, 0.00, +8.45, 0.00
   * - views-8, TT
     - -0.01, 0.00, +6.03
     - 0.00, 0.00, 0.00
     - +6.03, 0.00, +5.82, 0.00
   * - views-8, FF
     - +0.01, 0.00, +4.25
     - 0.00, 0.00, 0.00
     - +4.25, 0.00, +4.25, 0.00
   * - views-9, SS
     - 0.00, 0.00, +9.29
     - 0.00, 0.00, 0.00
     - +9.29, 0.00, +8.46, 0.00
   * - views-9, TT
     - 0.00, 0.00, +6.03
     - 0.00, 0.00, 0.00
     - +6.03, 0.00, +5.82, 0.00
   * - views-9, FF
     - +0.01, 0.00, +4.25
     - -0.01, 0.00, 0.00
     - +4.25, 0.00, +4.25, 0.00

Every check of views-8 passed (``views-check: PASS``), and so did every check of views-9.
The LEF of both has the md5 of views-7 (``3ac159beaf8dc71f773ed9e54ce32e48``), since the ECO moved no pin and no edge.
The early figures read 0.00 because the early tables are placed at the check's load, 5 fF plus the pin capacitance; at other loads they follow the late model's slope, which was not checked.
``make views-check-bad`` on views-8 ended in ``views-check-bad: PASS``, the early model's check failing on its two bad inputs (``qm_ready``'s earliest arrival 20 ps later, and ``qm_valid``'s hold arc removed) as well as the older checks on theirs.
It was not run on views-9, whose checks are the same scripts.
