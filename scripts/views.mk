# VIEWS
# Pictures of the placement by channel and by unit, the global route's usage by direction, and
# excerpts of the worst paths. VIEWS_STAGE=place draws the placement from the placed DEF instead.
# The release's final stage is final or r131_final (FINAL_STAGE).
VIEWS_DIR ?= build/views
VIEWS_STAGE ?= $(FINAL_STAGE)
VIEWS_FLOW ?= $(or $(FLOW_DIR),build/flow)
VIEWS_FINAL = $(VIEWS_FLOW)/$(FINAL_STAGE)
VIEWS_OPENROAD ?= QT_QPA_PLATFORM=offscreen FLOW_BUILD_DIR=$(VIEWS_FLOW) openroad -no_init -threads 4 -exit
VIEWS_SETTINGS = flow/settings.tcl flow/common.tcl $(FLOW_GRADE)
# The whole sign-off run's timing reports, or those of a run of the slack check alone.
VIEWS_SIGNOFF ?= $(patsubst %/timing,%,$(firstword $(wildcard build/signoff/full$(RELEASE_OUT_SUFFIX)/timing build/signoff/views_slack$(RELEASE_OUT_SUFFIX)/timing)))

views: $(VIEWS_DIR)/placement_$(VIEWS_STAGE).units.png $(VIEWS_DIR)/congestion_route.png $(VIEWS_DIR)/paths.txt \
    $(VIEWS_DIR)/layout_final.png

# LAYOUT TABLES
$(VIEWS_DIR)/%/cells.tsv: $(VIEWS_FLOW)/%/$(TOP).def scripts/views_cells.tcl $(VIEWS_SETTINGS)
	@mkdir -p $(@D)
	VIEWS_STAGE=$* VIEWS_OUT=$(@D) $(VIEWS_OPENROAD) scripts/views_cells.tcl > $(@D)/cells.log 2>&1 \
	    || { tail -20 $(@D)/cells.log; rm -f $@; exit 1; }

# PLACEMENT
$(VIEWS_DIR)/placement_%.units.png $(VIEWS_DIR)/placement_%.channels.png: $(VIEWS_DIR)/%/cells.tsv \
    $(VIEWS_FLOW)/floorplan/regions.txt scripts/views_placement.py scripts/views_raster.py
	python3 scripts/views_placement.py --regions $(VIEWS_FLOW)/floorplan/regions.txt $(VIEWS_DIR)/$* $* \
	    $(VIEWS_DIR)/placement_$*

# CONGESTION
# Global route of the route stage's placement, once with a single net for the blocked tracks and
# once with all nets. It takes about two minutes and 2.6 GB.
$(VIEWS_DIR)/route/gcells.tsv: $(VIEWS_FLOW)/route/$(TOP).def scripts/views_congestion.tcl $(VIEWS_SETTINGS) $(SDC_FILES)
	@mkdir -p $(@D)
	VIEWS_STAGE=route VIEWS_OUT=$(@D) $(VIEWS_OPENROAD) scripts/views_congestion.tcl > $(@D)/congestion.log 2>&1 \
	    || { tail -20 $(@D)/congestion.log; rm -f $@; exit 1; }

# The rings come from the table of gcells over capacity that the route stage writes after its final
# global route. Its congestion report can hold the markers of the stage's first route (route-13).
# A missing table is left for the script to report.
$(VIEWS_DIR)/congestion_route.png: $(VIEWS_DIR)/route/gcells.tsv $(wildcard $(VIEWS_FLOW)/route/overflow_final.tsv) \
    $(VIEWS_FLOW)/floorplan/regions.txt scripts/views_congestion.py scripts/views_placement.py scripts/views_raster.py
	python3 scripts/views_congestion.py $(VIEWS_DIR)/route $(VIEWS_FLOW)/route/overflow_final.tsv \
	    $(VIEWS_FLOW)/floorplan/regions.txt $(VIEWS_DIR)/congestion_route

# PATHS
$(VIEWS_DIR)/paths.txt: $(VIEWS_DIR)/$(FINAL_STAGE)/cells.tsv $(VIEWS_FLOW)/floorplan/regions.txt scripts/views_paths.py \
    scripts/views_placement.py $(wildcard $(VIEWS_SIGNOFF)/timing/*/*/*.rpt)
	@test -n "$(VIEWS_SIGNOFF)" || { echo "views: no sign-off timing reports; run" \
	    "signoff run $(SIGNOFF_CONFIG) --only slack --out build/signoff/views_slack$(RELEASE_OUT_SUFFIX) -j 4"; exit 1; }
	python3 scripts/views_paths.py $(VIEWS_SIGNOFF) $(VIEWS_FINAL)/$(TOP).def $(VIEWS_DIR)/$(FINAL_STAGE) \
	    $(VIEWS_FLOW)/floorplan/regions.txt $@

# ROUTED LAYOUT
# The final GDS's metal under the supply grid, the macros and the pins of the final DEF, in about
# ten seconds. VIEWS_RUN names the run in the title, for a picture that goes into runs/.
# The rule depends on the DEF alone, which the GDS's recipe writes too, because the GDS's own rule
# would rerun the flow on any change of its settings.
VIEWS_RUN ?=
$(VIEWS_DIR)/layout_final.png: $(VIEWS_FINAL)/$(TOP).def scripts/views_layout.py scripts/views_raster.py
	@mkdir -p $(@D)
	python3 scripts/views_layout.py --gds $(VIEWS_FINAL)/$(TOP).gds --def $(VIEWS_FINAL)/$(TOP).def \
	    --macro-lefs $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef $(if $(VIEWS_RUN),--run $(VIEWS_RUN)) $@

.PRECIOUS: $(VIEWS_DIR)/%/cells.tsv
.PHONY: views

# METAL REVISION 1
# The spare cells that release 1.3.1's patch used, the clusters left and the wires of the nets
# that it changed, drawn from its final DEF. VIEWS_RUN names the layout in the title.
$(VIEWS_DIR)/eco_r131.png: $(VIEWS_DIR)/r131_final/cells.tsv $(VIEWS_FLOW)/r131_final/compare.rpt $(ECO_PATCH) scripts/views_eco.py
	python3 scripts/views_eco.py --cells $(VIEWS_DIR)/r131_final --def $(VIEWS_FLOW)/r131_final/$(TOP).def \
	    --patch $(ECO_PATCH) --nets $(VIEWS_FLOW)/r131_final/nets_changed.tsv \
	    --title "release 1.3.1 ($(or $(VIEWS_RUN),this build)): spares used, clusters left, nets changed by layer" $@
