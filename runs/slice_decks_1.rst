slice_decks_1: DRC and LVS of the first clean route
===================================================

Sign-off's decks were run alone (``--only drc,lvs``) on the GDS of
``slice_route_2``, to find faults of the layout before the whole run. The flow's
GDS holds each pin on its pin purpose (datatype 2) and the same shape on the
drawing purpose, so no pin had to be copied; the views step still checks that
and copies any pin shape that the drawing layer lacks.

::

   PASS  lvs          10 of 10 items passed, 290 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 1068 s
           note: density was not checked

The kit's main rules, its extra rules and the well rules find no marker, fill
cells without decap included. The SRAMs are the kit's black boxes and are not
checked inside, and density is left to the chip, whose fill covers the slices
too. The run took 18 minutes on six cores, most of it in the extra rules.
