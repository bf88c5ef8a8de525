GDS stream with empty macro cells
=================================

Release 1.0 streamed its GDS with the DEF reader drawing every LEF macro into
its cell. The SRAM cells thus held the kit's abstracts (``fakeram_256x64``
391 shapes, ``fakeregfile_128x64`` 511, ``fakeram7_64x256`` 1,167: M4 pin
shapes, labels and an outline), and each standard cell held its LEF pins,
labels and outline on top of its library layout (``INVx1_ASAP7_75t_L`` 66
shapes against the library's 52). The sign-off command judges a macro cell
with metal as layout of the block, so it checked the abstracts' own pin to
stripe spacing, which is what the review draws of release 1.0 found on
M4.S.2.

``flow/merge_gds.py`` (commit e2e3e96) now clears every LEF macro's cell
after reading the DEF and then merges the cell libraries' GDS. Standard cells
hold exactly their library layout, and the three SRAM macros are empty cells
that carry only their name and placements. The merge fails on an empty cell
that is not a block macro and on a block macro cell that is not empty. The
cases of ``make merge-gds-cases`` (in CI) show both on a three-cell DEF:

.. code-block:: text

   merge-gds-cases: missing_cells rejected: cells without a layout: INVx1_ASAP7_75t_SL
   merge-gds-cases: drawn_macro rejected: macro cells that are not empty: fakeram_256x64
   merge-gds-cases: PASS

The GDS read-back of the hand-off views checks the same on the delivered
file, shape by shape against the library. On the new GDS it read ``180
standard cells equal to their library layout, macros empty``. On release
1.0's GDS it failed with ``macro cells that are not empty``, and on a copy of
that GDS with the macro cells cleared with ``180 cells differ from their
library layout``.

Draws on the routed build
-------------------------

The new GDS was streamed from the signoff_4 layout (final DEF SHA-256
``20339e0b``, the same file) and checked with the sign-off command's
``drc`` (default draw and ``--seed 2`` to ``5``) and ``lvs``, each with its
own ``--out``, five runs side by side with ``-j 2``. Before are the runs on
release 1.0's GDS (release_1_0 and its review draws).

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - default
     - PASS, 0 judged, 94,842 stock
     - PASS, 0 judged, 94,842 stock
   * - seed 2
     - FAIL, 32 M4.S.2, 93,518 stock
     - PASS, 0 judged, 93,464 stock
   * - seed 3
     - FAIL, 40 M4.S.2, 96,420 stock
     - PASS, 0 judged, 96,349 stock
   * - seed 4
     - FAIL, 28 M4.S.2, 92,714 stock
     - PASS, 0 judged, 92,660 stock
   * - seed 5
     - FAIL, 32 M4.S.2, 91,090 stock
     - PASS, 0 judged, 91,037 stock
   * - lvs
     - PASS, 7 of 7
     - PASS, 7 of 7, the three SRAM macros taken as black boxes

Markers by rule, from each draw's ``drc/violations.txt``. A seed gave the
same count before and after on every rule but M4.S.2 and M4.S.3, so it drew
the same windows both times. M4.S.2 is the only judged rule found. Every
other rule is one that stock blocks break too.

.. code-block:: text

   rule              before: 1     2     3     4     5   after: 1     2     3     4     5
   GATE.ACTIVE.S.4           3     6     4     9     2          3     6     4     9     2
   GATE.S.1                  0    11     0     0     0          0    11     0     0     0
   LIG.LISD.S.7              8     4     0   136     8          8     4     0   136     8
   LIG.S.4-5              4859  4795  5034  4963  4757       4859  4795  5034  4963  4757
   M1.S.2                 4836  4763  5009  4907  4700       4836  4763  5009  4907  4700
   M4.S.2                    0    32    40    28    32          0     0     0     0     0
   M4.S.3                   46    95   109    90    90         46    41    38    36    37
   M4.S.4                   28    19    18    16    15         28    19    18    16    15
   M4.S.5                 3267  3209  3280  3022  3103       3267  3209  3280  3022  3103
   M5.S.5                  622   679   622   607   634        622   679   622   607   634
   V0.S.1                    4     3     1    35     3          4     3     1    35     3
   V2.M3.AUX.2            6742  6572  6816  6693  6537       6742  6572  6816  6693  6537
   V4.M5.AUX.2           13814 13752 14757 13470 13746      13814 13752 14757 13470 13746
   V5.M6.AUX.2           13789 14154 13936 13208 12973      13789 14154 13936 13208 12973
   V6.M7.AUX.2           10272 10062 10179 10075  9954      10272 10062 10179 10075  9954
   V7.M8.AUX.2           36552 35394 36655 35483 34568      36552 35394 36655 35483 34568

The M4.S.2 markers and part of the M4.S.3 markers (54 to 71 a seed) were the
abstracts' own shapes, and both leave with them. Every other count is the
same, so the block's own wiring did not change and no judged rule is found
in it. The command now checks the block's metal against the macros' pins
itself, and reports the three macros as black boxes taken as their LEF pins.

What was not checked
--------------------

- Each draw checks 116 of the 580 windows. How many distinct windows the
  five draws covered together was not counted.
- The macros' own layouts are not part of this GDS, so nothing here checks
  them or the top's merge of them.
