# STAMPS
DLP_STAGE = $(DLP_COMMON) $(DLP_FLOW)/stage.tcl

$(DLP_STAMPS)/scan.sha1: FORCE $(DLP_BUILD)/4_place.odb $(DLP_COMMON) $(DLP_FLOW)/scan.tcl $(DLP_SDC)
	$(call dlp_stamp,$(DLP_OPENROAD))

$(DLP_STAMPS)/spares.sha1: FORCE $(DLP_BUILD)/4_2_scan.odb $(DLP_COMMON) $(DLP_FLOW)/spares.tcl
	$(call dlp_stamp,$(DLP_OPENROAD))

$(DLP_STAMPS)/cts.sha1: FORCE $(DLP_BUILD)/4_3_spares.odb $(DLP_STAGE) $(DLP_FLOW)/cts.tcl $(DLP_SDC)
	$(call dlp_stamp,$(DLP_OPENROAD))

$(DLP_STAMPS)/cts_repair.sha1: FORCE $(DLP_BUILD)/5_1_tree.odb $(DLP_STAGE) $(DLP_FLOW)/cts_repair.tcl \
    $(DLP_FLOW)/leakage.tcl $(DLP_SDC)
	$(call dlp_stamp,$(DLP_OPENROAD))

$(DLP_STAMPS)/route.sha1: FORCE $(DLP_BUILD)/5_cts.odb $(DLP_STAGE) $(DLP_FLOW)/route.tcl $(DLP_FLOW)/decap.tcl \
    $(DLP_SDC)
	$(call dlp_stamp,$(DLP_OPENROAD))

$(DLP_STAMPS)/detail_route.sha1: FORCE $(DLP_BUILD)/6_0_global_route.odb $(DLP_STAGE) $(DLP_FLOW)/detail_route.tcl $(DLP_SDC)
	$(call dlp_stamp,$(DLP_OPENROAD) $(DLP_ROUTE_ITERATIONS))

$(DLP_STAMPS)/eco.sha1: FORCE $(DLP_BUILD)/6_1_route.odb $(DLP_STAGE) $(DLP_FLOW)/eco.tcl $(DLP_SDC)
	$(call dlp_stamp,$(DLP_OPENROAD) $(DLP_ECO_ROUTE_ITERATIONS))

$(DLP_STAMPS)/eco_hold.sha1: FORCE $(DLP_BUILD)/6_2_eco.odb $(DLP_STAGE) $(DLP_FLOW)/eco_hold.tcl $(DLP_SDC)
	$(call dlp_stamp,$(DLP_OPENROAD))

$(DLP_STAMPS)/final.sha1: FORCE $(DLP_BUILD)/6_3_eco_hold.odb $(DLP_STAGE) $(DLP_FLOW)/finish.tcl $(DLP_SDC)
	$(call dlp_stamp,$(DLP_OPENROAD))

# SCAN, SPARE CELLS, CLOCK TREE AND ROUTING
.PHONY: scan spares cts global_route route eco final
scan: $(DLP_BUILD)/4_2_scan.odb
spares: $(DLP_BUILD)/4_3_spares.odb
cts: $(DLP_BUILD)/5_cts.odb
global_route: $(DLP_BUILD)/6_0_global_route.odb
route: $(DLP_BUILD)/6_1_route.odb
eco: $(DLP_BUILD)/6_3_eco_hold.odb
final: $(DLP_BUILD)/6_final.gds

$(DLP_BUILD)/4_2_scan.odb: $(DLP_STAMPS)/scan.sha1
	$(call dlp_openroad,scan.tcl,4_2_scan)

$(DLP_BUILD)/4_3_spares.odb: $(DLP_STAMPS)/spares.sha1
	$(call dlp_openroad,spares.tcl,4_3_spares)

$(DLP_BUILD)/5_1_tree.odb: $(DLP_STAMPS)/cts.sha1
	$(call dlp_openroad,cts.tcl,5_1_tree)

$(DLP_BUILD)/5_cts.odb: $(DLP_STAMPS)/cts_repair.sha1
	$(call dlp_openroad,cts_repair.tcl,5_cts)

$(DLP_BUILD)/6_0_global_route.odb: $(DLP_STAMPS)/route.sha1
	$(call dlp_openroad,route.tcl,6_0_global_route)

# Detailed routing has the machine to itself, so it runs fourteen threads. The stage stops after
# the router's second pass, because its database is written only at the end, and the ECO stage's
# route carries on from there to convergence.
DLP_ROUTE_ITERATIONS ?= 1
$(DLP_BUILD)/6_1_route.odb: $(DLP_STAMPS)/detail_route.sha1
	$(call dlp_openroad,detail_route.tcl,6_1_route,DLP_ROUTE_ITERATIONS=$(DLP_ROUTE_ITERATIONS))

# The ECO stage repairs clock pin slew, port register arrivals, slew, setup and hold on
# extracted parasitics of the routed database and routes the nets that it touched again; fill
# and GDS follow it.
DLP_ECO_ROUTE_ITERATIONS ?= 30
$(DLP_BUILD)/6_2_eco.odb: $(DLP_STAMPS)/eco.sha1
	$(call dlp_openroad,eco.tcl,6_2_eco,DLP_ECO_ROUTE_ITERATIONS=$(DLP_ECO_ROUTE_ITERATIONS))

$(DLP_BUILD)/6_3_eco_hold.odb: $(DLP_STAMPS)/eco_hold.sha1
	$(call dlp_openroad,eco_hold.tcl,6_3_eco_hold)

$(DLP_BUILD)/6_final.odb $(DLP_BUILD)/6_final.def $(DLP_BUILD)/6_final.v $(DLP_BUILD)/6_final.spef &: $(DLP_STAMPS)/final.sha1
	$(call dlp_openroad,finish.tcl,6_final)

# GDS
# The layout is streamed from the DEF with the kit's cell layouts. The technology file
# names its LEFs relative to the DEF's folder, so it is generated for that folder. The
# SRAM macros have no layout in the kit and stay empty cells.
DLP_PLATFORM = $(FLOW_HOME)/platforms/asap7
DLP_LEFS = $(DLP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(DLP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_128x64 fakeram7_64x256 fakeram_256x128,$(DLP_PLATFORM)/lef/$(macro).lef)
DLP_CELL_GDS = $(foreach vt,R L SL,$(DLP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(DLP_BUILD)/6_final.gds: $(DLP_BUILD)/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(DLP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(DLP_BUILD)/dlp.lyt --lef-files $(DLP_LEFS) --reference-dir $(DLP_BUILD)
	cd $(DLP_BUILD) && env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dlp \
	  -rd in_def=$(DLP_BUILD)/6_final.def -rd in_files="$(DLP_CELL_GDS)" -rd seal_file= \
	  -rd out_file=$(DLP_BUILD)/6_final.gds -rd tech_file=$(DLP_BUILD)/dlp.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(DLP_LOGS)/6_final_gds.log; test $${PIPESTATUS[0]} -eq 0

# HAND-OFF VIEWS
# GDS, abstract, netlist, extracted parasitics, the constraints of each mode and a timing model
# for each corner. Every session loads one corner. The views are light work, so their sessions
# run four threads.
DLP_VIEWS ?= $(DLP_BUILD)/views
DLP_CORNERS = slow typical fast
dlp_views_openroad = mkdir -p $(DLP_LOGS) $(DLP_VIEWS) && cd $(DLP_ROOT) && \
  env DLP_ROOT=$(DLP_ROOT) DLP_BUILD=$(DLP_BUILD) FLOW_HOME=$(FLOW_HOME) $(2) \
  openroad -threads 4 -no_init -exit -log $(DLP_LOGS)/$(1).log $(DLP_FLOW)/views.tcl

.PHONY: views
views: $(foreach corner,$(DLP_CORNERS),$(DLP_VIEWS)/dlp_$(corner).lib) $(DLP_VIEWS)/dlp_shift.sdc \
  $(DLP_VIEWS)/dlp.spef $(DLP_VIEWS)/dlp.gds $(DLP_VIEWS)/dlp_spares.txt

$(DLP_VIEWS)/dlp_func.sdc $(DLP_VIEWS)/dlp.lef $(DLP_VIEWS)/dlp.v &: $(DLP_BUILD)/6_final.odb \
    $(DLP_BUILD)/6_final.spef $(DLP_FLOW)/views.tcl $(DLP_FLOW)/dlp_func.sdc
	$(call dlp_views_openroad,views_func,DLP_MODE=func)

$(DLP_VIEWS)/dlp_shift.sdc: $(DLP_BUILD)/6_final.odb $(DLP_BUILD)/6_final.spef $(DLP_FLOW)/views.tcl \
    $(DLP_FLOW)/dlp_shift.sdc
	$(call dlp_views_openroad,views_shift,DLP_MODE=shift)

$(DLP_VIEWS)/dlp_%.lib: $(DLP_VIEWS)/dlp_func.sdc $(DLP_BUILD)/6_final.odb $(DLP_BUILD)/6_final.spef \
    $(DLP_FLOW)/views.tcl
	$(call dlp_views_openroad,views_$*,DLP_CORNER=$*)

$(DLP_VIEWS)/dlp.spef: $(DLP_BUILD)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

# The spare cells by cluster, with their places, for metal-only changes
$(DLP_VIEWS)/dlp_spares.txt: $(DLP_BUILD)/6_final.odb $(DLP_ROOT)/scripts/spare_list.tcl
	mkdir -p $(@D)
	cd $(DLP_ROOT) && env DLP_DB=$(DLP_BUILD)/6_final.odb DLP_SPARE_LIST=$@ \
	  openroad -no_init -exit scripts/spare_list.tcl

$(DLP_VIEWS)/dlp.gds: $(DLP_BUILD)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
