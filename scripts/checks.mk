ifndef DLP_ROOT
DLP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
DLP_BUILD ?= $(DLP_ROOT)/build/dlp

.PHONY: check-slvt check-gating check-four-state check-scan-flush check-spares

# SLVT SHARE
check-slvt: $(DLP_BUILD)/6_final.odb
	cd $(DLP_ROOT) && env DLP_DB=$(DLP_BUILD)/6_final.odb \
	  openroad -no_init -exit scripts/check_slvt_share.tcl

# GATING SHARE
# The synthesized and the routed databases are checked, and either one failing fails the target.
check-gating: $(DLP_BUILD)/1_synth.odb $(DLP_BUILD)/6_final.odb
	cd $(DLP_ROOT) && status=0 && for database in $^; do \
	  env DLP_DB=$$database openroad -no_init -exit scripts/check_gating_share.tcl || status=1; \
	done && exit $$status

# SPARE CELLS
# The list of spares by cluster goes to the reports. DLP_SPARE_DISTANCE in the environment may
# set another limit in um than 40.
check-spares: $(DLP_BUILD)/6_final.odb
	cd $(DLP_ROOT) && env DLP_DB=$(DLP_BUILD)/6_final.odb DLP_SPARE_LIST=$(DLP_BUILD)/reports/spare_list.txt \
	  openroad -no_init -exit scripts/spare_list.tcl

# FOUR-STATE RESET
check-four-state: $(DLP_BUILD)/1_synth.v
	cd $(DLP_ROOT) && env DLP_NETLIST=$(DLP_BUILD)/1_synth.v DLP_CHECK_WORK=$(DLP_BUILD)/checks/four_state \
	  scripts/four_state_reset.sh

# SCAN FLUSH
# DLP_NETLIST may name another netlist, such as a copy with a planted fault, and DLP_SCAN_REPORT
# another chain report.
DLP_NETLIST ?= $(DLP_BUILD)/6_final.v
DLP_SCAN_REPORT ?= $(DLP_BUILD)/reports/scan_chains.txt
DLP_SCAN_FLUSH_WORK ?= $(DLP_BUILD)/checks/scan_flush

check-scan-flush: $(DLP_NETLIST)
	cd $(DLP_ROOT) && env DLP_NETLIST=$(abspath $(DLP_NETLIST)) DLP_SCAN_REPORT=$(abspath $(DLP_SCAN_REPORT)) \
	  DLP_CHECK_WORK=$(abspath $(DLP_SCAN_FLUSH_WORK)) python3 scripts/scan_flush.py

# POWER RATIOS
# DLP_DB, DLP_NETLIST and DLP_SPEF may name other views of one design, and DLP_SPEF=placement
# estimates the parasitics from placement instead of reading them.
DLP_DB ?= $(DLP_BUILD)/6_final.odb
DLP_SPEF ?= $(DLP_BUILD)/6_final.spef
DLP_POWER_WORK ?= $(DLP_BUILD)/checks/power

.PHONY: check-power
check-power: $(DLP_DB) $(DLP_NETLIST)
	cd $(DLP_ROOT) && env DLP_DB=$(abspath $(DLP_DB)) DLP_NETLIST=$(abspath $(DLP_NETLIST)) \
	  DLP_SPEF=$(if $(filter placement,$(DLP_SPEF)),placement,$(abspath $(DLP_SPEF))) \
	  DLP_CHECK_WORK=$(abspath $(DLP_POWER_WORK)) scripts/power_ratios.sh

# POWER REPORTS
# The activity comes from the power check's three bench runs, which are made again when the
# database or netlist is newer. The check's verdict on the ratios does not stop the reports,
# and a run that did not pass fails them.
DLP_POWER_SAIF = $(foreach run,full partial idle,$(DLP_POWER_WORK)/$(run).saif)
DLP_POWER_REPORTS ?= $(DLP_BUILD)/reports/power

.PHONY: power-reports
power-reports: $(DLP_POWER_SAIF)
	mkdir -p $(DLP_POWER_REPORTS)
	cd $(DLP_ROOT) && env DLP_DB=$(abspath $(DLP_DB)) DLP_SPEF=$(if $(filter placement,$(DLP_SPEF)),placement,$(abspath $(DLP_SPEF))) \
	  DLP_CHECK_WORK=$(abspath $(DLP_POWER_WORK)) DLP_POWER_REPORTS=$(abspath $(DLP_POWER_REPORTS)) \
	  openroad -threads 4 -no_init -exit -log $(abspath $(DLP_POWER_REPORTS))/power_reports.log \
	  scripts/power_reports.tcl

$(DLP_POWER_SAIF) &: $(DLP_DB) $(DLP_NETLIST)
	-cd $(DLP_ROOT) && env DLP_DB=$(abspath $(DLP_DB)) DLP_NETLIST=$(abspath $(DLP_NETLIST)) \
	  DLP_SPEF=$(if $(filter placement,$(DLP_SPEF)),placement,$(abspath $(DLP_SPEF))) DLP_CHECK_WORK=$(abspath $(DLP_POWER_WORK)) scripts/power_ratios.sh

# VIEW READ-BACK
# Every hand-off view is loaded by a tool that uses it, and the netlist with the SPEF must give
# the flow's own setup slack. DLP_VIEWS may name another views folder, such as a copy with a
# planted fault.
DLP_VIEWS_WORK ?= $(DLP_BUILD)/checks/views
DLP_VIEW_FILES = $(addprefix $(DLP_VIEWS)/,dlp.lef dlp.v dlp.spef dlp.gds dlp_func.sdc dlp_shift.sdc \
  $(foreach corner,$(DLP_CORNERS),dlp_$(corner).lib))

.PHONY: check-views
check-views: $(DLP_VIEW_FILES)
	cd $(DLP_ROOT) && env DLP_VIEWS=$(abspath $(DLP_VIEWS)) DLP_FLOW_LOG=$(abspath $(DLP_LOGS))/6_final.log \
	  DLP_CHECK_WORK=$(abspath $(DLP_VIEWS_WORK)) scripts/check_views.sh
