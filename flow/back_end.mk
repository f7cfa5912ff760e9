# Kenilworth-MOR back end: scan stitching to GDS and the hand-off views
#
# Included by the top Makefile. Each stage reads the previous stage's database and is
# stamped by content like the front-end stages.

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BACK_END_TCL = $(COMMON_TCL) flow/scripts/figures.tcl flow/scripts/clock_report.tcl \
  flow/scripts/repair_hold.tcl
FINAL_DIR = $(FLOW_DIR)/final
VIEW_CORNERS = slow typical fast
REPORT_STAGES = cts shift_hold global_route route $(if $(filter 0,$(ECO)),,eco $(if $(filter 0,$(PATCH)),,patch_func patch_func2 patch_shift)) final
RUNTIME = /usr/bin/time -f "%e s, %M KB" -o

.PHONY: back-end stitch cts global-route route eco patch final gds views figures

back-end: final gds views figures $(FINAL_DIR)/final.png
stitch: $(FLOW_DIR)/stitch.odb
cts: $(FLOW_DIR)/shift_hold.odb
global-route: $(FLOW_DIR)/global_route.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
patch: $(FLOW_DIR)/patch_shift.odb
final: $(FINAL_DIR)/final.odb
gds: $(FINAL_DIR)/final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(DESIGN_NAME)_$(corner).lib)
figures: $(FLOW_DIR)/reports/back_end.txt

# stages
define back_end_stage
$(FLOW_DIR)/stamps/$(1): $(2) FORCE
	@$$(STAMP) $$@ $(2) flow/scripts/$(1).tcl $$(BACK_END_TCL) -- $(3)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports/runtime
	$$(RUNTIME) $(FLOW_DIR)/reports/runtime/$(1).txt \
	  env $$(STAGE_ENV) $$(OPENROAD) -log $(FLOW_DIR)/logs/$(1).log flow/scripts/$(1).tcl
endef

$(eval $(call back_end_stage,stitch,$(FLOW_DIR)/place.odb))
$(eval $(call back_end_stage,cts,$(FLOW_DIR)/stitch.odb constraints/func.sdc flow/scripts/branch_balance.tcl))
$(eval $(call back_end_stage,shift_hold,$(FLOW_DIR)/cts.odb constraints/shift.sdc))
$(eval $(call back_end_stage,global_route,$(FLOW_DIR)/shift_hold.odb constraints/func.sdc flow/scripts/branch_balance.tcl flow/scripts/leaf_balance.tcl))
$(eval $(call back_end_stage,route,$(FLOW_DIR)/global_route.odb flow/scripts/routed.tcl))
# ECO_TIMING=0 keeps the ECO to its fixes of connectivity (clock loops, supplies) and skips
# the hold repair.
ECO_TIMING ?= 1
$(eval $(call back_end_stage,eco,$(FLOW_DIR)/route.odb constraints/func.sdc flow/scripts/branch_balance.tcl flow/scripts/routed.tcl,$(ECO_TIMING)))

# patches on the routed database, one mode a session: functional twice, then shift
PATCH_TCL = flow/scripts/patch.tcl flow/scripts/branch_balance.tcl flow/scripts/routed.tcl
$(eval $(call back_end_stage,patch_func,$(FLOW_DIR)/eco.odb constraints/func.sdc $(PATCH_TCL)))
$(eval $(call back_end_stage,patch_func2,$(FLOW_DIR)/patch_func.odb constraints/func.sdc $(PATCH_TCL)))
$(eval $(call back_end_stage,patch_shift,$(FLOW_DIR)/patch_func2.odb constraints/shift.sdc $(PATCH_TCL)))

# final database, netlist, abstract and parasitics
# The final database comes from the shift patch, the last stage; PATCH=0 takes it from the
# ECO stage, as in R19 to R26, and ECO=0 straight from the detailed route, as in R18.
ECO ?= 1
PATCH ?= 1
FINAL_FROM = $(if $(filter 0,$(ECO)),route,$(if $(filter 0,$(PATCH)),eco,patch_shift))

$(FLOW_DIR)/stamps/final: $(FLOW_DIR)/$(FINAL_FROM).odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/$(FINAL_FROM).odb flow/scripts/final.tcl flow/scripts/branch_balance.tcl \
	  $(COMMON_TCL) -- $(FINAL_FROM)

$(FINAL_DIR)/final.odb: $(FLOW_DIR)/stamps/final
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports/runtime $(FINAL_DIR)
	$(RUNTIME) $(FLOW_DIR)/reports/runtime/final.txt \
	  env $(STAGE_ENV) FINAL_FROM=$(FINAL_FROM) $(OPENROAD) -log $(FLOW_DIR)/logs/final.log \
	  flow/scripts/final.tcl

# GDS
# KLayout reads the .lyt's LEF paths relative to the DEF's folder, so the technology file
# is generated next to final.def. The fakeram macros have no layout in the kit and stay
# empty cells.
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/stamps/gds: $(FINAL_DIR)/final.odb FORCE
	@$(STAMP) $@ $(FINAL_DIR)/final.odb $(PLATFORM_DIR)/KLayout/asap7.lyt

$(FINAL_DIR)/final.gds: $(FLOW_DIR)/stamps/gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FINAL_DIR)/klayout.lyt \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(FINAL_DIR)
	$(RUNTIME) $(FLOW_DIR)/reports/runtime/gds.txt \
	  env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(FINAL_DIR)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(FINAL_DIR)/streamed.gds -rd tech_file=$(FINAL_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/gds.log 2>&1
	mv -f $(FINAL_DIR)/streamed.gds $@

# Liberty views, one corner a session
define view_rule
$(FLOW_DIR)/stamps/view_$(1): $(FINAL_DIR)/final.odb constraints/func.sdc FORCE
	@$$(STAMP) $$@ $(FINAL_DIR)/final.odb constraints/func.sdc flow/scripts/views.tcl $$(COMMON_TCL)

$(FINAL_DIR)/$(DESIGN_NAME)_$(1).lib: $(FLOW_DIR)/stamps/view_$(1)
	CORNER=$(1) $$(STAGE_ENV) $$(OPENROAD) -log $(FLOW_DIR)/logs/view_$(1).log flow/scripts/views.tcl
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

# figures per stage and mode
stage_odb = $(if $(filter final,$(1)),$(FINAL_DIR)/final.odb,$(FLOW_DIR)/$(1).odb)

define figures_rule
$(FLOW_DIR)/stamps/figures_$(1)_$(2): $(call stage_odb,$(1)) constraints/$(2).sdc FORCE
	@$$(STAMP) $$@ $(call stage_odb,$(1)) constraints/$(2).sdc flow/scripts/stage_report.tcl $$(BACK_END_TCL)

$(FLOW_DIR)/reports/figures/$(1)_$(2).txt: $(FLOW_DIR)/stamps/figures_$(1)_$(2)
	STAGE=$(1) MODE=$(2) $$(STAGE_ENV) $$(OPENROAD) -log $(FLOW_DIR)/logs/report_$(1)_$(2).log \
	  flow/scripts/stage_report.tcl
endef
$(foreach stage,$(REPORT_STAGES),$(foreach mode,func shift,$(eval $(call figures_rule,$(stage),$(mode)))))

FIGURE_FILES = $(foreach stage,$(REPORT_STAGES),$(foreach mode,func shift,$(FLOW_DIR)/reports/figures/$(stage)_$(mode).txt))

$(FLOW_DIR)/reports/back_end.txt: $(FIGURE_FILES)
	{ cat $(FIGURE_FILES); echo; \
	  grep -h "Total" $(FLOW_DIR)/reports/global_route.txt | tail -1; \
	  grep -h "Number of violations" $(FLOW_DIR)/logs/route.log | tail -1; \
	  for stage in stitch cts shift_hold global_route route eco patch_func patch_func2 patch_shift final gds; do \
	    echo "$$stage runtime $$(cat $(FLOW_DIR)/reports/runtime/$$stage.txt 2>/dev/null)"; \
	  done; } > $@
	cat $@

# picture of the final layout
$(FLOW_DIR)/stamps/final_image: $(FINAL_DIR)/final.odb FORCE
	@$(STAMP) $@ $(FINAL_DIR)/final.odb flow/scripts/layout_image.tcl

$(FINAL_DIR)/final.png: $(FLOW_DIR)/stamps/final_image
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(FINAL_DIR)/final.odb IMAGE_PNG=$@ $(STAGE_ENV) \
	  openroad -gui -no_init -no_splash -log $(FLOW_DIR)/logs/final_image.log flow/scripts/layout_image.tcl
