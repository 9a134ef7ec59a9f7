# TOP LAYOUT FLOW
# The stages key on their inputs as the slice's do. The slice's abstract and timing view count among
# the floorplan's inputs, so a new slice layout places the top again.

SLICE_VIEWS ?= $(SLICE_DIR)/views
export TOP_BUILD := $(TOP_DIR)
export SLICE_VIEWS
TOP_SETUP := flow/spu_top/setup.tcl $(FLOW_COMMON) flow/common/checks.tcl $(SLICE_PIN_ORDER)
TOP_VIEWS := $(SLICE_VIEWS)/spu_slice.lef $(SLICE_VIEWS)/spu_slice_ss.lib $(SLICE_VIEWS)/spu_slice_ff.lib
SLICE_GDS ?= $(SLICE_DIR)/8_final.gds

.PHONY: top-south-picture top-floorplan top-pdn top-place top-cts top-route top-eco top-final top-gds top-image top-picture top-power-sources

top-floorplan: top-synth slice-views
	$(call stage,2_floorplan,$(TOP_DIR),$(TOP_SETUP) $(TOP_VIEWS) flow/spu_top/floorplan.tcl,$(TOP_DIR)/synth.key,$(call layout,flow/spu_top/floorplan.tcl))

top-pdn: top-floorplan
	$(call stage,3_pdn,$(TOP_DIR),$(TOP_SETUP) flow/spu_top/pdn.tcl,$(TOP_DIR)/2_floorplan.key,$(call layout,flow/spu_top/pdn.tcl))
	@grep -h "^bumps:" $(TOP_DIR)/logs/3_pdn.log || true

top-place: top-pdn
	$(call stage,4_2_place,$(TOP_DIR),$(TOP_SETUP) flow/spu_top/place.tcl $(TOP_CONSTRAINTS),$(TOP_DIR)/3_pdn.key,$(call layout,flow/spu_top/place.tcl))
	@grep "^4_2_place" $(TOP_DIR)/reports/summary.txt | tail -1

top-cts: top-place
	$(call stage,5_cts,$(TOP_DIR),$(TOP_SETUP) flow/spu_top/cts.tcl $(TOP_CONSTRAINTS),$(TOP_DIR)/4_2_place.key,$(call layout,flow/spu_top/cts.tcl))
	@grep "^5_cts" $(TOP_DIR)/reports/summary.txt | tail -1

top-route: top-cts
	$(call stage,6_route,$(TOP_DIR),$(TOP_SETUP) flow/spu_top/route.tcl $(TOP_CONSTRAINTS),$(TOP_DIR)/5_cts.key,$(call layout,flow/spu_top/route.tcl))
	@grep "^6_route" $(TOP_DIR)/reports/summary.txt | tail -1

top-eco: top-route
	$(call stage,7_eco,$(TOP_DIR),$(TOP_SETUP) flow/spu_top/eco.tcl $(TOP_CONSTRAINTS),$(TOP_DIR)/6_route.key,$(call layout,flow/spu_top/eco.tcl))
	@grep "^7_eco" $(TOP_DIR)/reports/summary.txt | tail -1

# FINAL LAYOUT
top-final: top-eco
	$(call stage,8_final,$(TOP_DIR),$(TOP_SETUP) flow/spu_top/final.tcl,$(TOP_DIR)/7_eco.key,$(call layout,flow/spu_top/final.tcl))

# The slice's GDS fills its instances; its copies of the kit cells are skipped
top-gds: top-final
	$(call stage,8_gds,$(TOP_DIR),scripts/merge_top_gds.py $(KLAYOUT_TECH) $(CELL_GDS) $(SLICE_GDS) $(SLICE_VIEWS)/spu_slice.lef,$(TOP_DIR)/8_final.key,$(call merge_top_gds,$(TOP_DIR)/8_final.def,$(TOP_DIR)/8_final.gds))
	@ls -l $(TOP_DIR)/8_final.gds | awk '{print "8_final.gds: " $$5 " bytes"}'

# The reader looks for relative LEF paths beside the DEF, so the slice's abstract is named by its full path
merge_top_gds = klayout -zz -r scripts/merge_top_gds.py -rd routed=$(1) -rd out=$(2) -rd tech=$(KLAYOUT_TECH) \
  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(KIT_LEFS) $(abspath $(SLICE_VIEWS)/spu_slice.lef)" \
  -rd gds="$(CELL_GDS) $(SLICE_GDS)" -rd black_boxes="fakeram_*"

# PICTURES
top-image: top-place
	@mkdir -p doc/images $(TOP_DIR)/logs
	IMAGE_STAGE=4_2_place IMAGE=doc/images/spu_top_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/spu_top/image.tcl > $(TOP_DIR)/logs/image.log 2>&1 || { tail -20 $(TOP_DIR)/logs/image.log; exit 1; }

top-picture: top-final
	@mkdir -p doc/images $(TOP_DIR)/logs
	IMAGE_STAGE=8_final IMAGE=doc/images/spu_top.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/spu_top/image.tcl > $(TOP_DIR)/logs/picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }

# SIGN-OFF FEED POINTS
top-power-sources: top-pdn
	python3 scripts/top_power_sources.py $(TOP_DIR)/power_sources.toml signoff/spu_top.layout.toml

# The spine's south end, where the eight read buses meet the crossbar and the links leave
top-south-picture: top-final
	@mkdir -p doc/images $(TOP_DIR)/logs
	IMAGE_STAGE=8_final IMAGE=doc/images/spu_top_south.png IMAGE_AREA="54 0 134 160" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/spu_top/image.tcl > $(TOP_DIR)/logs/picture_south.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture_south.log; exit 1; }
