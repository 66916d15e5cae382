# ECO ON THE FROZEN DESIGN
# The frozen design's RTL, tests and scripts stay as they are, so that make rebuilds its
# database. The ECO's RTL and test changes are patches, applied to a copy of the project in which
# the ECO's synthesis, own checks and sign-off run. Its layout is a script on the frozen final
# database, and its build folder holds the same views as the frozen one.
DLP_ECO_BUILD ?= $(DLP_ROOT)/build/dlp_eco
DLP_ECO_SRC = $(DLP_ECO_BUILD)/src
DLP_ECO_PATCHES = $(sort $(wildcard $(DLP_ROOT)/eco/*.patch))
DLP_ECO_FINAL = $(addprefix $(DLP_ECO_BUILD)/6_final.,odb def v spef gds)
DLP_ECO_SIGNOFF_OUT = $(abspath $(DLP_ECO_BUILD)/../signoff/$(notdir $(DLP_ECO_BUILD)))

.PHONY: eco-src eco-synth eco-layout eco-views eco-bench signoff-eco

# PATCHED COPY
# The copy is made afresh in a side folder and synchronized by content, so that a file keeps its
# date unless the patches change it. Its build link points at the build folder's parent, so that
# the sign-off configuration's relative paths reach the frozen and the ECO builds alike.
eco-src:
	rm -rf $(DLP_ECO_SRC).new
	mkdir -p $(DLP_ECO_SRC).new
	rsync -a --exclude /build --exclude /.git --exclude /.ci $(DLP_ROOT)/ $(DLP_ECO_SRC).new/
	for patch in $(DLP_ECO_PATCHES); do patch -p1 -s -d $(DLP_ECO_SRC).new < $$patch || exit 1; done
	ln -s ../.. $(DLP_ECO_SRC).new/build
	mkdir -p $(DLP_ECO_SRC)
	rsync -a --checksum --delete $(DLP_ECO_SRC).new/ $(DLP_ECO_SRC)/
	rm -rf $(DLP_ECO_SRC).new

# The ECO's bench, from the copy (the test data are read from the project root)
eco-bench: eco-src
	cd $(DLP_ECO_SRC) && signoff run signoff/dlp_eco.toml --only design,bench --out $(DLP_ECO_SIGNOFF_OUT)-bench

# SYNTHESIS OF THE PATCHED RTL
# The equivalence check compares the ECO's final netlist with it.
eco-synth: eco-src
	$(MAKE) -C $(DLP_ECO_SRC) synth DLP_BUILD=$(DLP_ECO_BUILD)

# LAYOUT
$(DLP_ECO_BUILD)/stamps/layout.sha1: FORCE $(DLP_BUILD)/6_final.odb $(DLP_STAGE) $(DLP_ROOT)/eco/acknowledge.tcl $(DLP_SDC)
	$(call dlp_stamp,$(DLP_OPENROAD))

$(DLP_ECO_BUILD)/6_final.odb $(DLP_ECO_BUILD)/6_final.def $(DLP_ECO_BUILD)/6_final.v $(DLP_ECO_BUILD)/6_final.spef &: \
    $(DLP_ECO_BUILD)/stamps/layout.sha1
	mkdir -p $(DLP_ECO_BUILD)/logs $(DLP_ECO_BUILD)/reports
	cp $(DLP_BUILD)/reports/scan_chains.txt $(DLP_ECO_BUILD)/reports/scan_chains.txt
	cd $(DLP_ROOT) && env DLP_ROOT=$(DLP_ROOT) DLP_BUILD=$(DLP_BUILD) DLP_ECO_BUILD=$(DLP_ECO_BUILD) \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -threads 8 -no_init -exit -log $(DLP_ECO_BUILD)/logs/6_final.log $(DLP_ROOT)/eco/acknowledge.tcl

$(DLP_ECO_BUILD)/6_final.gds: $(DLP_ECO_BUILD)/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(DLP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(DLP_ECO_BUILD)/dlp.lyt --lef-files $(DLP_LEFS) --reference-dir $(DLP_ECO_BUILD)
	cd $(DLP_ECO_BUILD) && env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dlp \
	  -rd in_def=$(DLP_ECO_BUILD)/6_final.def -rd in_files="$(DLP_CELL_GDS)" -rd seal_file= \
	  -rd out_file=$(DLP_ECO_BUILD)/6_final.gds -rd tech_file=$(DLP_ECO_BUILD)/dlp.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(DLP_ECO_BUILD)/logs/6_final_gds.log; test $${PIPESTATUS[0]} -eq 0

eco-layout: $(DLP_ECO_FINAL)

# VIEWS AND OWN CHECKS
# The frozen design's rules run in the copy on the ECO's build folder. Its final views are made
# here, so the copy's make takes them as they are. The floorplan check stays with the frozen
# design, whose placement the ECO keeps. The spare check knows the spares that the ECO took.
DLP_ECO_MAKE = $(MAKE) -C $(DLP_ECO_SRC) DLP_BUILD=$(DLP_ECO_BUILD) \
  DLP_SPARES_TAKEN=$(DLP_ECO_BUILD)/reports/spares_taken.txt $(foreach file,$(DLP_ECO_FINAL) \
  $(DLP_ECO_BUILD)/1_synth.v $(DLP_ECO_BUILD)/1_synth.odb,-o $(file))

eco-views: eco-synth eco-layout
	$(DLP_ECO_MAKE) views

signoff-eco: eco-views
	status=0; \
	cd $(DLP_ECO_SRC) && { signoff run signoff/dlp_eco.toml --out $(DLP_ECO_SIGNOFF_OUT) --record || status=1; }; \
	cp $(DLP_ECO_SRC)/runs/signoff.csv $(DLP_ROOT)/runs/signoff.csv; \
	$(DLP_ECO_MAKE) check-slvt || status=1; \
	$(DLP_ECO_MAKE) check-gating || status=1; \
	$(DLP_ECO_MAKE) check-spares || status=1; \
	$(DLP_ECO_MAKE) check-four-state || status=1; \
	$(DLP_ECO_MAKE) check-scan-flush || status=1; \
	$(DLP_ECO_MAKE) check-power || status=1; \
	$(DLP_ECO_MAKE) power-reports || status=1; \
	$(DLP_ECO_MAKE) check-views || status=1; \
	exit $$status
