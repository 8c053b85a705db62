Sign-off of the top
===================

The whole run ``signoff run signoff/dmu_top.toml -j 4`` (run ``topbe_full``,
layout of commit 80d49f1, slices of run ``slice_full``) had not finished when
this record was written: two of the kit's extra DRC rule files ran for over
two hours on the 6.8 mm2 strip. The checks that had finished, from its log:

=========== ====== ============ ===============================================
check       result items passed note
=========== ====== ============ ===============================================
lock        PASS   2 of 2
design      PASS   14 of 14
size        PASS   2 of 2       cells inside dmu_slice are not counted
structure   FAIL   5 of 6       unread apb_addr[1:0], apb_enable (listed since)
equiv       PASS   6 of 6       compared with scan_en = 0
crossings   FAIL   1 of 2       7,267 crossings unlisted (listed since)
antenna     PASS   1 of 1
parasitics  PASS   3 of 3
placement   PASS   3 of 3
electrical  PASS   19 of 19
slack       PASS   48 of 48     timed by the slice's Liberty views, not flat
corners     PASS   12 of 12
routing     PASS   6 of 6
power       PASS   4 of 4       each slice counts with its own run's 36.11 mW
rtl         PASS   6 of 6
clocks      PASS   16 of 16
constrained PASS   19 of 19
exceptions  PASS   3 of 3
sdc         PASS   21 of 21
lvs         PASS   10 of 10     slices as black boxes, passed in slice_full
grid        PASS   7 of 7
macros      PASS   7 of 7
bench       PASS   15 of 15
coverage    PASS   3 of 3
ir          PASS   2 of 2       VDD at 609 and VSS at 580 feed points
gatesim     PASS   22 of 22
mutants     PASS   2 of 2
=========== ====== ============ ===============================================

The unread APB inputs and the crossings were then listed in
``signoff/dmu_top.toml``, and ``--only crossings,structure`` on the same layout
passed both (run ``lead_cross``). The pclk chain's scan ports were moved to
pclk in the functional constraints for it, and ``--early`` on the routed DEF
passed sdc, constrained and exceptions (run ``lead_top_early``).

DRC was then run alone with the main rules (``--only drc``, run
``lead_top_drc``, 36 minutes), as a release of this size runs it:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2172 s
         fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: metal1_pin layer is
         Offgrid (All features are on a drawing grid of 5 nm)' at (8786.49, 542.30) in dmu_top ...

Every marker that the report holds lies inside a cell of the kit's SRAM
(``RM_IHPSG13_1P_BLDRV``, drawn at 1 nm offsets) nested in a slice:
``make drc-macros-top`` finds 0 of 16,384 outside the 16 SRAM placements, and
fails on a copy of the report with one marker moved into the spine. The
slice's own run checks the kit's SRAM as a black box and passes, so the miss is
the sign-off command's treatment of a kit macro nested in a hardened block. It
stands in ``signoff/pending`` with a 'tool:' reason. The front-end and well
rules passed.

Not run: the top's whole sign-off on the RTL after the skew-flag change, and
the extra DRC rules to completion at the top.
