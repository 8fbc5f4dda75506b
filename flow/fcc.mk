# Top level after synthesis: floorplan, power grid, scan flops and placement
#
# Included by the Makefile, whose STAGE runs a stage again only when its command or the content of its
# inputs changed. The netlist, constraints and partition views can be named on the command line, with
# FCC_SYNTH and FCC_BANK_VIEWS emptied, to try the floorplan before the partition is hardened.

TOP ?= build/fcc
FCC_SYNTH ?= synth-fcc
FCC_BANK_VIEWS ?= abstract-fcc_bank
FCC_NETLIST ?= $(TOP)/1_synth.v
FCC_SDC ?= constraints/fcc_func.sdc
FCC_BANK_LEF ?= $(BANK)/fcc_bank.lef
FCC_BANK_LIB ?= $(BANK)/fcc_bank_slow.lib
TOP_CONSTRAINTS = $(sort $(FCC_SDC) $(filter-out constraints/fcc_bank_% constraints/fcc_views.sdc,$(wildcard constraints/fcc_*.sdc)))
# Each stage names only the settings it reads, so that a change reruns only the stages behind it
TOP_OPENROAD = env FLOW_HOME=$(FLOW_HOME) FCC_BANK_LIB=$(FCC_BANK_LIB) $(OPENROAD)

TOP_FLOORPLAN = $(FCC_NETLIST) $(FCC_BANK_LEF) $(FCC_BANK_LIB) flow/asap7.tcl flow/checks.tcl \
	flow/fcc/views.tcl flow/fcc/floorplan.tcl
TOP_PDN = $(TOP)/2_1_floorplan.odb flow/fcc/views.tcl flow/fcc/util.tcl flow/fcc/pdn.tcl flow/fcc/bumps.tcl
TOP_SCAN = $(TOP)/2_2_pdn.odb $(TOP_CONSTRAINTS) flow/fcc/views.tcl flow/fcc/scan.tcl
TOP_PLACE = $(TOP)/2_3_scan.odb $(TOP_CONSTRAINTS) flow/checks.tcl flow/fcc/views.tcl flow/fcc/util.tcl \
	flow/fcc/timing.tcl flow/fcc/place.tcl

.PHONY: floorplan-fcc pdn-fcc scan-fcc place-fcc place-report-fcc
floorplan-fcc: $(FCC_SYNTH) $(FCC_BANK_VIEWS)
	@$(STAGE) $(TOP)/2_1_floorplan.hash $(TOP)/2_1_floorplan.odb "$(TOP_FLOORPLAN)" \
	  env FCC_NETLIST=$(FCC_NETLIST) FCC_BANK_LEF=$(FCC_BANK_LEF) \
	  $(TOP_OPENROAD) -log $(TOP)/logs/2_1_floorplan.log flow/fcc/floorplan.tcl

pdn-fcc: floorplan-fcc
	@$(STAGE) $(TOP)/2_2_pdn.hash $(TOP)/2_2_pdn.odb "$(TOP_PDN)" \
	  $(TOP_OPENROAD) -log $(TOP)/logs/2_2_pdn.log flow/fcc/pdn.tcl

scan-fcc: pdn-fcc
	@$(STAGE) $(TOP)/2_3_scan.hash $(TOP)/2_3_scan.odb "$(TOP_SCAN)" \
	  env FCC_SDC=$(FCC_SDC) $(TOP_OPENROAD) -log $(TOP)/logs/2_3_scan.log flow/fcc/scan.tcl

place-fcc: scan-fcc
	@$(STAGE) $(TOP)/3_place.hash $(TOP)/3_place.odb "$(TOP_PLACE)" \
	  env FCC_SDC=$(FCC_SDC) $(TOP_OPENROAD) -log $(TOP)/logs/3_place.log flow/fcc/place.tcl

# Setup timing of each mode in a session of its own, a global route estimate and a picture of the
# placement, drawn by the GUI offscreen
TOP_MODES = func shift capture mbist
TOP_PLACE_REPORT = $(TOP)/3_place.odb $(FCC_BANK_LIB) $(TOP_CONSTRAINTS) flow/fcc/views.tcl \
	flow/fcc/place_timing.tcl flow/fcc/place_report.tcl flow/fcc/place_picture.tcl

.PHONY: do-place-report-fcc
place-report-fcc: place-fcc
	@$(STAGE) $(TOP)/3_place_report.hash $(TOP)/3_place.png "$(TOP_PLACE_REPORT)" \
	  $(MAKE) --no-print-directory do-place-report-fcc FCC_BANK_LIB=$(FCC_BANK_LIB)

do-place-report-fcc:
	for mode in $(TOP_MODES); do \
	  env MODE=$$mode $(TOP_OPENROAD) -log $(TOP)/logs/3_place_timing_$$mode.log flow/fcc/place_timing.tcl || exit 1; \
	done
	$(TOP_OPENROAD) -log $(TOP)/logs/3_place_report.log flow/fcc/place_report.tcl
	rm -f $(TOP)/3_place.png
	env QT_QPA_PLATFORM=offscreen openroad -no_init -gui -log $(TOP)/logs/3_place_picture.log \
	  flow/fcc/place_picture.tcl
	test -s $(TOP)/3_place.png

# Sign-off reads the bump feed points from a committed copy, which must follow the power grid
.PHONY: power-sources-fcc check-power-sources-fcc
power-sources-fcc: pdn-fcc
	cp $(TOP)/power_sources.toml flow/fcc/power_sources.toml

check-power-sources-fcc: pdn-fcc
	@cmp -s $(TOP)/power_sources.toml flow/fcc/power_sources.toml || \
	  { echo "flow/fcc/power_sources.toml differs from the power grid: make power-sources-fcc"; exit 1; }

# Top level after placement: scan chains, clock tree, routing, ECO and GDS
#
# These stages run in FCC_THREADS threads on the database folder TOP, with the partition's views from
# FCC_BANK_DIR. FCC_PLACE_STAGE is the target that places the top; emptied, the stages start from a
# placed database that is already in TOP. The router's and repair's results depend on the thread count,
# which is in each stage's command, so the default is the count of the recorded runs. The detailed route and ECO
# stages have a count of their own (FCC_ROUTE_THREADS, below), which no recorded route has used yet.
FCC_THREADS ?= 10
FCC_PLACE_STAGE ?= place-fcc
FCC_BANK_DIR ?= $(BANK)
FCC_BANK_GDS ?= $(FCC_BANK_DIR)/6_final.gds
# The partition's own sign-off folder, whose report the top's levels check reads
FCC_BANK_SIGNOFF ?= build/signoff-bank-full
TOP_FLOW = env FLOW_HOME=$(FLOW_HOME) FCC_DIR=$(TOP) FCC_SDC=$(FCC_SDC) FCC_BANK_DIR=$(FCC_BANK_DIR) \
	FCC_BANK_LIB=$(FCC_BANK_DIR)/fcc_bank_slow.lib openroad -no_init -threads $(FCC_THREADS) -exit
# The detailed route and the ECO rounds, whose time goes mostly to the detailed router, run in FCC_ROUTE_THREADS
# threads, with nothing else on the machine: at ten threads the detailed route of runs/route-fcc-13.rst took about
# 12 minutes a pass on this machine's 15 cores, and was stopped unfinished after 14 of 20 passes and five hours.
FCC_ROUTE_THREADS ?= 14
TOP_ROUTE_FLOW = $(subst -threads $(FCC_THREADS) ,-threads $(FCC_ROUTE_THREADS) ,$(TOP_FLOW))
TOP_VIEWS = $(FCC_BANK_DIR)/fcc_bank_slow.lib $(FCC_BANK_DIR)/fcc_bank_fast.lib $(FCC_BANK_DIR)/fcc_bank_slow.clock \
	$(FCC_BANK_DIR)/fcc_bank_fast.clock $(TOP_CONSTRAINTS) \
	flow/checks.tcl flow/fcc/util.tcl flow/fcc/corners.tcl flow/fcc/timing.tcl

TOP_STITCH = $(TOP)/3_place.odb $(FCC_BANK_DIR)/fcc_bank_slow.lib flow/fcc/views.tcl flow/fcc/stitch.tcl
TOP_TREE = $(TOP)/3_stitch.odb $(TOP_VIEWS) flow/fcc/cts.tcl
TOP_CTS = $(TOP)/4_1_tree.odb $(TOP_VIEWS) flow/fcc/clock_pads.tcl flow/fcc/cts_repair.tcl
TOP_GRT = $(TOP)/4_cts.odb $(TOP_VIEWS) flow/fcc/global_route.tcl flow/fcc/clock_pads.tcl flow/fcc/eco_clock.tcl flow/fcc/eco_route.tcl
TOP_ROUTE = $(TOP)/5_1_grt.odb $(TOP_VIEWS) flow/fcc/route.tcl
TOP_ECO = $(TOP)/5_2_route.odb $(TOP_VIEWS) flow/fcc/extract.tcl flow/fcc/clock_pads.tcl flow/fcc/eco_clock.tcl flow/fcc/eco_route.tcl flow/fcc/eco_detail.tcl \
	flow/fcc/eco.tcl
TOP_ECO2 = $(TOP)/5_3_eco.odb $(TOP)/5_3_eco.spef $(TOP_VIEWS) flow/fcc/clock_pads.tcl flow/fcc/eco_clock.tcl flow/fcc/eco_route.tcl flow/fcc/eco_detail.tcl \
	flow/fcc/eco2_plan.tcl flow/fcc/eco2.tcl
# The final stage streams the second ECO round's database; FCC_ECO_ROUNDS=1 streams the first round's and 0 the
# routed database, for a build with no time for the rounds, and its run record says so.
FCC_ECO_ROUNDS ?= 2
ifeq ($(FCC_ECO_ROUNDS),0)
FCC_ECO_LAST = route-fcc
FCC_ECO_DATABASE = $(TOP)/5_2_route.odb
else ifeq ($(FCC_ECO_ROUNDS),1)
FCC_ECO_LAST = eco-fcc
FCC_ECO_DATABASE = $(TOP)/5_3_eco.odb
else ifeq ($(FCC_ECO_ROUNDS),2)
FCC_ECO_LAST = eco2-fcc
FCC_ECO_DATABASE = $(TOP)/5_4_eco.odb
else
$(error FCC_ECO_ROUNDS is 0, 1 or 2, not $(FCC_ECO_ROUNDS))
endif
TOP_FINAL = $(FCC_ECO_DATABASE) $(FCC_BANK_GDS) $(FCC_BANK_DIR)/fcc_bank.lef $(TOP_VIEWS) flow/fcc/final.tcl \
	flow/fcc/gds.sh

.PHONY: stitch-fcc tree-fcc cts-fcc grt-fcc route-fcc eco-fcc eco2-fcc final-fcc
stitch-fcc: $(FCC_PLACE_STAGE)
	@mkdir -p $(TOP)/logs
	@$(STAGE) $(TOP)/3_stitch.hash $(TOP)/3_stitch.odb "$(TOP_STITCH)" \
	  $(TOP_FLOW) -log $(TOP)/logs/3_stitch.log flow/fcc/stitch.tcl

tree-fcc: stitch-fcc
	@$(STAGE) $(TOP)/4_1_tree.hash $(TOP)/4_1_tree.odb "$(TOP_TREE)" \
	  $(TOP_FLOW) -log $(TOP)/logs/4_1_tree.log flow/fcc/cts.tcl

cts-fcc: tree-fcc
	@$(STAGE) $(TOP)/4_cts.hash $(TOP)/4_cts.odb "$(TOP_CTS)" \
	  $(TOP_FLOW) -log $(TOP)/logs/4_2_cts_repair.log flow/fcc/cts_repair.tcl

grt-fcc: cts-fcc
	@$(STAGE) $(TOP)/5_1_grt.hash $(TOP)/5_1_grt.odb "$(TOP_GRT)" \
	  $(TOP_FLOW) -log $(TOP)/logs/5_1_grt.log flow/fcc/global_route.tcl

route-fcc: grt-fcc
	@$(STAGE) $(TOP)/5_2_route.hash $(TOP)/5_2_route.odb "$(TOP_ROUTE)" \
	  $(TOP_ROUTE_FLOW) -log $(TOP)/logs/5_2_route.log flow/fcc/route.tcl

# The ECO reads parasitics extracted in a session of their own, since extraction drops the router's patches.
eco-fcc: route-fcc
	@$(STAGE) $(TOP)/5_3_eco.hash $(TOP)/5_3_eco.odb "$(TOP_ECO)" \
	  $(MAKE) --no-print-directory do-eco-fcc FCC_ROUTE_THREADS=$(FCC_ROUTE_THREADS)

# A second round on the first one's extracted parasitics, for what the first one's routing changed
eco2-fcc: eco-fcc
	@$(STAGE) $(TOP)/5_4_eco.hash $(TOP)/5_4_eco.odb "$(TOP_ECO2)" \
	  $(MAKE) --no-print-directory do-eco2-fcc FCC_ROUTE_THREADS=$(FCC_ROUTE_THREADS)

# The GDS takes the partition's own, which its flow writes once it is routed.
final-fcc: $(FCC_ECO_LAST)
	@test -f $(FCC_BANK_GDS) || \
	  { echo "final-fcc: $(FCC_BANK_GDS) does not exist yet; the partition must be routed and streamed first"; exit 1; }
	@$(STAGE) $(TOP)/6_final.hash $(TOP)/6_final.gds "$(TOP_FINAL)" \
	  $(MAKE) --no-print-directory do-final-fcc

.PHONY: do-eco-fcc do-eco2-fcc do-final-fcc
do-eco-fcc:
	env DATABASE=$(TOP)/5_2_route.odb SPEF=$(TOP)/5_2_route.spef \
	  $(TOP_FLOW) -log $(TOP)/logs/5_3_extract.log flow/fcc/extract.tcl
	$(TOP_ROUTE_FLOW) -log $(TOP)/logs/5_3_eco.log flow/fcc/eco.tcl

do-eco2-fcc:
	$(TOP_FLOW) -log $(TOP)/logs/5_4_eco_plan.log flow/fcc/eco2_plan.tcl
	$(TOP_ROUTE_FLOW) -log $(TOP)/logs/5_4_eco.log flow/fcc/eco2.tcl

do-final-fcc:
	rm -f $(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.gds
	env FCC_ECO_DATABASE=$(FCC_ECO_DATABASE) $(TOP_FLOW) -log $(TOP)/logs/6_final.log flow/fcc/final.tcl
	FLOW_HOME=$(FLOW_HOME) flow/fcc/gds.sh $(TOP) $(FCC_BANK_DIR)/fcc_bank.lef $(FCC_BANK_GDS) \
	  > $(TOP)/logs/6_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_gds.log; exit 1; }

# Picture of the top's final database for the README, without fill and supply nets; doc/images/fcc_routed.png is
# a committed copy of it. It draws the database that is there, since a prerequisite on final-fcc at the default
# FCC_THREADS would rebuild the top from its scan stitch.
.PHONY: picture-fcc
picture-fcc:
	@test -f $(TOP)/6_final.odb || { echo "picture-fcc: $(TOP)/6_final.odb does not exist; make final-fcc first"; exit 1; }
	rm -f $(TOP)/6_final.png
	env DATABASE=$(TOP)/6_final.odb IMAGE=$(TOP)/6_final.png RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl
	test -s $(TOP)/6_final.png

# Sign-off of the top from its final database. drc is left out until the rest passes.
TOP_SIGNOFF_CHECKS = lock design bench coverage mutants gatesim size equiv rtl structure crossings frozen placement \
	macros grid routing antenna power ir lvs corners parasitics slack clocks electrical sdc constrained exceptions \
	rebuilt levels goals faults record
comma = ,
empty =
space = $(empty) $(empty)

.PHONY: signoff-top-fcc
signoff-top-fcc: final-fcc
	signoff run signoff/fcc.toml -D top=$(TOP) -D bank=$(FCC_BANK_DIR) -D bank_signoff=$(FCC_BANK_SIGNOFF) -j $(FCC_THREADS) --only $(subst $(space),$(comma),$(strip $(TOP_SIGNOFF_CHECKS))) --out build/signoff-top-full

# The constraint check of these stages must reject an SDC that leaves endpoints unconstrained.
.PHONY: check-flow-faults-fcc
check-flow-faults-fcc: stitch-fcc
	$(FAULT) FLW-0421 $(subst FCC_SDC=$(FCC_SDC),FCC_SDC=tests/cases/fcc_top_unbudgeted.sdc,$(TOP_FLOW)) \
	  tests/cases/fcc_top_constraints.tcl
