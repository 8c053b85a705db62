# Full rebuild and sign-off of every level, the project's own checks, and the hand-off views

TOP_SIGNOFF ?= $(BUILD)/signoff/topbe_full
TOP_VIEWS := $(BUILD)/dmu_top/final/views
TOP_TYP_LIBS = $(SLICE_TYP_LIBS) $(TOP_SLICE_VIEWS)/dmu_slice_typ.lib

.PHONY: signoff top-signoff top-views-final own-checks handoff handoff-views pictures

# Sign-off of the top, the whole run, after the slice's; never on the slice's early abstract
top-signoff: top-views-final top-final
	$(SIGNOFF) run signoff/dmu_top.toml -j $(SIGNOFF_CORES) --out $(TOP_SIGNOFF)

top-views-final:
	@test "$(TOP_SLICE_VIEWS)" = "$(SLICE_FINAL)" || \
	  { echo "top-signoff: the top would be built on $(TOP_SLICE_VIEWS); run make slice-views first"; exit 1; }

# Checks that the sign-off command does not make: flat timing across both levels, scan shift and
# reset state of the routed netlists, equivalence, floorplan and scan targets of both levels. (drc-macros-top stood
# in while the top's DRC read the slices' contents; the top's run now takes the signed-off slice as
# a black box, so it is no longer run here.)
own-checks:
	$(MAKE) flat-timing
	$(MAKE) checks CHECK_STAGE=6_final
	$(MAKE) slice-check slice-check-routed top-check

# Each level in a make of its own: the top picks the slice's views when make reads its files, so it
# must start after the slice's back end has written them
signoff:
	$(MAKE) slice-signoff
	$(MAKE) top-signoff
	$(MAKE) own-checks
	@echo "signoff: every level signed and every own check run"

# Views of the routed top, one corner a session, from constraints without the driving cells
handoff: slice-views
	$(MAKE) handoff-views

handoff-views: top-final
	@mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $(TOP_SDC) > $(TOP_VIEWS)/views.sdc
	for corner in slow fast typ; do \
	  libs='$(TOP_SLOW_LIBS)'; [ $$corner = fast ] && libs='$(TOP_FAST_LIBS)'; [ $$corner = typ ] && libs='$(TOP_TYP_LIBS)'; \
	  ABSTRACT_DB=$(TOP_RESULTS)/6_final.odb ABSTRACT_SDC=$(TOP_VIEWS)/views.sdc ABSTRACT_LIBS="$$libs" \
	    ABSTRACT_CORNER=$$corner ABSTRACT_OUT=$(TOP_VIEWS) ABSTRACT_RULES=$(SLICE_RULES) \
	    $(PLACE_ROUTE_COMMAND) flow/common/abstract.tcl \
	    > $(TOP_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(TOP_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	@ls -l $(TOP_VIEWS) $(SLICE_FINAL)

# The layout pictures of the README (generated; committed under doc/images), drawn from the routed
# DEFs by the open tools
pictures: slice-views
	$(MAKE) top-final
	PICTURE_DEF=$(SLICE_FINAL)/dmu_slice.def PICTURE_PNG=doc/images/dmu_slice_routed.png PICTURE_WIRES=1 \
	  PICTURE_PIXELS=800 $(OPEN_LAYOUT_COMMAND) -gui flow/common/picture.tcl > $(SLICE_LOGS)/picture_doc.log 2>&1 \
	  || (tail -20 $(SLICE_LOGS)/picture_doc.log; exit 1)
	cp $(TOP_FINAL)/dmu_top.png doc/images/dmu_top_routed.png
