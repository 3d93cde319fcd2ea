Release runs of the sign-off command
====================================

``signoff run signoff/cae.toml --release`` applies the release bars, under which nothing may be open.
Each run below read the database, GDS and synthesized netlist of a signed-off layout, copied into the ``build/flow`` folder of a clean clone, so that no stage of the flow could write them during the run.

release-1: signoff-6's layout
-----------------------------

``signoff run signoff/cae.toml --release --out build/signoff/release -j 6`` in a clean clone of commit ``d043ffe`` (the release-1.0 tag of that state), whose ``build/flow`` held copies of ``synth.v``, ``final.odb`` and ``cae.gds`` from the build cache, with the same MD5 sums as the files that signoff-6 read.
It ran from 08:28 to 09:51 on 2026-12-26; the RTL comparison took 4,947 s of it.

Verdict::

   SIGNOFF PASS cae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group that signoff-6 passed passed again, with the same figures (setup +43.4 ps, hold +3.0 ps, 132.97 mW, 12,108 um2 of cells), and the ``record`` group, which only a release run judges, passed its 17 items.
The project's own clock check is not part of the command, so this verdict leaves ``clk_cfg`` skew (98.3 ps at SS) as signoff-6 left it: missed, and in ``signoff/pending``.

The command's group lines, in the order they ended::

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          23 of 23 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed

release-2: signoff-7's layout
-----------------------------

``signoff run signoff/cae.toml --release --out build/signoff/release -j 7`` in a clean clone of commit ``f56e7cf``, whose ``build/flow`` held copies of ``synth.v``, ``final.odb`` and ``cae.gds`` from the build cache (the MD5 sums of each copy and its source agreed), the files that signoff-7 read.
It ran from about 11:26 to 12:48 on 2026-12-26, side by side with signoff-7's ``make signoff`` on the same machine, and not after it: both read the same three files, and the release run was started early so that its verdict could be recorded in this state.

Verdict::

   SIGNOFF PASS cae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal signoff-7's (setup +42.9 ps, hold +3.1 ps, 132.93 mW, 12,105 um2 of cells, 627,640 um of wire), and the ``record`` group passed its 17 items.
Together with signoff-7's own checks, which all passed, nothing is open on this layout among the targets that the command and the own checks measure.

release-3: release 1.1 of signoff-9
-----------------------------------

``signoff run signoff/cae_ledger.toml --release --out build/signoff/ledger_release -j 8`` in a clean clone of commit ``19eaf98``, whose ``build/ledger`` held copies of ``design.json``, the patched sources (``src/``), ``synth.v``, ``final.odb`` and ``cae.gds`` of signoff-9's release 1.1, and whose ``build/flow`` held a copy of signoff-9's release 1.0 ``final.odb``, from which the ``[frozen]`` comparison starts.
The MD5 sums of each copy and its source agreed (``synth.v`` a67060c5, ``final.odb`` e7a7d76c, ``cae.gds`` 136f5968, release 1.0's ``final.odb`` f192b319).
It was the first release run on release 1.1.
A first start at 15:15 on 2026-12-27, beside signoff-9's two sign-off runs and an early run of the 900 MHz grade, left the machine's memory full (47 of 47 GiB in use at 15:52) and was ended in its timing groups; the run below started at 16:46, after signoff-9's release 1.0 run had ended and while release 1.1's was in its last groups and the views, and ended at 17:31.

Verdict::

   SIGNOFF PASS cae_ledger: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal signoff-9's and signoff-8's for release 1.1 (setup +42.779 ps, hold +3.470 ps, 132.93 mW, 12,105.5 um2 of cells, 627,893 um of wire), the ``record`` group passed its 17 items against the committed ``runs/signoff.csv``, and the frozen layout (6 items), the goals on the planned change (10) and the released charge logic as a fault (1) passed as in the full runs.

The command's group lines, in the order they ended::

   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  crossings    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       17 of 17 items passed
