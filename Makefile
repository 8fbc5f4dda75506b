# Implementation flow of both levels

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

# A stage keeps its database in build/LEVEL/ and runs again only when its command or the content of its inputs
# changed, so that a change restarts the flow from the first stage that reads it. File dates play no part.
STAGE = scripts/stage.sh

# Synthesis runs in OpenROAD-flow-scripts. The platform sets DONT_USE_CELLS itself, so the list goes on the
# command line. DFFHQx4 has no scan twin, so flops map to DFFHQN and become SDFHx1 after the floorplan.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad)

.NOTPARALLEL:

# Bank partition

BANK = build/fcc_bank
BANK_RTL ?= rtl/fcc_pkg.sv $(sort $(wildcard rtl/fcc_bank*.sv)) rtl/fcc_sram.sv
BANK_MODES = func shift capture mbist
BANK_SDC = $(foreach mode,$(BANK_MODES),constraints/fcc_bank_$(mode).sdc) constraints/fcc_bank_ports.sdc
BANK_SYNTH = flow/fcc_bank/config.mk $(BANK_RTL)
BANK_FLOORPLAN = $(BANK)/1_synth.v flow/asap7.tcl flow/fcc_bank/floorplan.tcl
BANK_PDN = $(BANK)/2_1_floorplan.odb flow/asap7.tcl flow/fcc_bank/pdn.tcl
BANK_SCAN = $(BANK)/2_2_pdn.odb flow/asap7.tcl flow/fcc_bank/scan.tcl
BANK_PLACE = $(BANK)/2_3_scan.odb flow/asap7.tcl flow/checks.tcl flow/constraints.tcl flow/fcc_bank/place.tcl \
	$(BANK_SDC) $(wildcard flow/fcc_bank/stitch.tcl)

.PHONY: synth-fcc_bank floorplan-fcc_bank pdn-fcc_bank scan-fcc_bank place-fcc_bank
synth-fcc_bank:
	@$(STAGE) $(BANK)/1_synth.hash $(BANK)/1_synth.v "$(BANK_SYNTH)" \
	  $(MAKE) --no-print-directory do-synth-fcc_bank BANK_RTL="$(BANK_RTL)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

floorplan-fcc_bank: synth-fcc_bank
	@$(STAGE) $(BANK)/2_1_floorplan.hash $(BANK)/2_1_floorplan.odb "$(BANK_FLOORPLAN)" \
	  $(OPENROAD) -log $(BANK)/logs/2_1_floorplan.log flow/fcc_bank/floorplan.tcl

pdn-fcc_bank: floorplan-fcc_bank
	@$(STAGE) $(BANK)/2_2_pdn.hash $(BANK)/2_2_pdn.odb "$(BANK_PDN)" \
	  $(OPENROAD) -log $(BANK)/logs/2_2_pdn.log flow/fcc_bank/pdn.tcl

scan-fcc_bank: pdn-fcc_bank
	@$(STAGE) $(BANK)/2_3_scan.hash $(BANK)/2_3_scan.odb "$(BANK_SCAN)" \
	  $(OPENROAD) -log $(BANK)/logs/2_3_scan.log flow/fcc_bank/scan.tcl

place-fcc_bank: scan-fcc_bank
	@$(STAGE) $(BANK)/3_place.hash $(BANK)/3_place.odb "$(BANK_PLACE)" \
	  $(MAKE) --no-print-directory do-place-fcc_bank

.PHONY: do-synth-fcc_bank do-place-fcc_bank
do-synth-fcc_bank:
	rm -rf $(BANK)/orfs
	mkdir -p $(BANK)/reports
	TMPDIR=/tmp $(ORFS) DESIGN_CONFIG=flow/fcc_bank/config.mk WORK_HOME=$(BANK)/orfs \
	  VERILOG_FILES="$(BANK_RTL)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(BANK)/orfs/results/asap7/fcc_bank/base/1_2_yosys.v
	cp $(BANK)/orfs/reports/asap7/fcc_bank/base/synth_stat.txt $(BANK)/reports/1_synth_stat.txt
	cp $(BANK)/orfs/results/asap7/fcc_bank/base/1_2_yosys.v $(BANK)/1_synth.v

# Every mode's constraints are read against the netlist before placement starts.
do-place-fcc_bank:
	mkdir -p $(BANK)/logs
	for mode in $(BANK_MODES); do \
	  DATABASE=$(BANK)/2_3_scan.odb CONSTRAINTS=constraints/fcc_bank_$$mode.sdc \
	    $(OPENROAD) -log $(BANK)/logs/3_constraints_$$mode.log flow/constraints.tcl || exit 1; \
	done
	$(OPENROAD) -log $(BANK)/logs/3_place.log flow/fcc_bank/place.tcl

# Floorplan and scan targets, and the faulty database that the check must reject
.PHONY: check-floorplan-fcc_bank picture-place-fcc_bank early-fcc_bank
check-floorplan-fcc_bank: place-fcc_bank
	FLOORPLAN=$(BANK)/2_1_floorplan.odb PLACED=$(BANK)/3_place.odb $(OPENROAD) scripts/check_floorplan_bank.tcl
	$(OPENROAD) -log $(BANK)/logs/floorplan_faults.log tests/cases/fcc_bank_floorplan_faults.tcl
	FLOORPLAN=$(BANK)/2_1_floorplan.odb PLACED=$(BANK)/floorplan_faults.odb \
	  $(OPENROAD) scripts/check_floorplan_bank.tcl > $(BANK)/logs/check_floorplan_faults.log 2>&1; \
	  grep -q '^FLOORPLAN FAIL' $(BANK)/logs/check_floorplan_faults.log
	@for fault in 'pins of u_sram1/u_macro face east' 'u_sram3/u_macro stands 0.000 um above' \
	    'columns 1 and 2 stand 0.00 um apart' 'column 0 stands 3.280 um from the core' 'resp_hit\[3\] is on the south' \
	    'a chain holds 450 flops'; do \
	  grep -q "^FAIL .*$$fault" $(BANK)/logs/check_floorplan_faults.log || \
	    { echo "the floorplan check missed: $$fault"; exit 1; }; \
	done

picture-place-fcc_bank: place-fcc_bank
	DATABASE=$(BANK)/3_place.odb IMAGE=$(BANK)/3_place.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

early-fcc_bank: place-fcc_bank
	signoff run signoff/fcc_bank.toml --early $(BANK)/3_place.odb --out build/signoff-early-bank

.PHONY: clean-fcc_bank
clean-fcc_bank:
	rm -rf $(BANK)

include flow/fcc_bank.mk

# Top level

TOP = build/fcc
TOP_RTL ?= rtl/fcc_pkg.sv $(filter-out rtl/fcc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SYNTH = flow/fcc/config.mk flow/fcc/blackbox.tcl $(TOP_RTL)

.PHONY: synth-fcc
synth-fcc:
	@$(STAGE) $(TOP)/1_synth.hash $(TOP)/1_synth.v "$(TOP_SYNTH)" \
	  $(MAKE) --no-print-directory do-synth-fcc TOP_RTL="$(TOP_RTL)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

# The partition is a black box here, and its RTL is read with the rest of the design.
.PHONY: do-synth-fcc
do-synth-fcc:
	rm -rf $(TOP)/orfs
	mkdir -p $(TOP)/reports
	TMPDIR=/tmp $(ORFS) DESIGN_CONFIG=flow/fcc/config.mk WORK_HOME=$(TOP)/orfs \
	  VERILOG_FILES="$(TOP_RTL)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(TOP)/orfs/results/asap7/fcc/base/1_2_yosys.v
	cp $(TOP)/orfs/reports/asap7/fcc/base/synth_stat.txt $(TOP)/reports/1_synth_stat.txt
	cp $(TOP)/orfs/results/asap7/fcc/base/1_2_yosys.v $(TOP)/1_synth.v

# Constraints of every mode against the synthesized netlist. The partition's paths are judged once its views
# are built (make abstract-fcc_bank).
.PHONY: early-fcc
early-fcc: synth-fcc
	signoff run signoff/fcc.toml --early $(TOP)/1_synth.v --out build/signoff-early-top

# Partition views for the top: abstract LEF, and Liberty at the slow, typical and fast corners, each corner in
# an openroad session of its own, and the mean clock latency of the partition's registers at the slow and fast
# corners, for the top's port budgets (flow/fcc/timing.tcl). They follow the partition's latest database;
# BANK_VIEWS_STAGE is the make target that builds it.
BANK_VIEWS_STAGE ?= place-fcc_bank
BANK_VIEWS_SOURCE ?= $(BANK)/3_place.odb
BANK_VIEWS = $(BANK_VIEWS_SOURCE) constraints/fcc_bank_views.sdc flow/abstract.tcl
BANK_VIEW = env FLOW_HOME=$(FLOW_HOME) DATABASE=$(BANK_VIEWS_SOURCE) CONSTRAINTS=constraints/fcc_bank_views.sdc

.PHONY: abstract-fcc_bank do-abstract-fcc_bank
abstract-fcc_bank: $(BANK_VIEWS_STAGE)
	@$(STAGE) $(BANK)/views.hash $(BANK)/fcc_bank.lef "$(BANK_VIEWS)" \
	  $(MAKE) --no-print-directory do-abstract-fcc_bank BANK_VIEWS_SOURCE=$(BANK_VIEWS_SOURCE)

do-abstract-fcc_bank:
	mkdir -p $(BANK)/logs
	rm -f $(BANK)/fcc_bank.lef $(BANK)/fcc_bank_slow.lib $(BANK)/fcc_bank_typical.lib $(BANK)/fcc_bank_fast.lib \
	  $(BANK)/fcc_bank_slow.clock $(BANK)/fcc_bank_fast.clock
	$(BANK_VIEW) CORNER=slow LIBERTY=$(BANK)/fcc_bank_slow.lib LEF=$(BANK)/fcc_bank.lef \
	  CLOCK_FILE=$(BANK)/fcc_bank_slow.clock $(OPENROAD) -log $(BANK)/logs/views_slow.log flow/abstract.tcl
	$(BANK_VIEW) CORNER=typical LIBERTY=$(BANK)/fcc_bank_typical.lib \
	  $(OPENROAD) -log $(BANK)/logs/views_typical.log flow/abstract.tcl
	$(BANK_VIEW) CORNER=fast LIBERTY=$(BANK)/fcc_bank_fast.lib \
	  CLOCK_FILE=$(BANK)/fcc_bank_fast.clock $(OPENROAD) -log $(BANK)/logs/views_fast.log flow/abstract.tcl

# Top level after synthesis
include flow/fcc.mk

# Hand-off views
include flow/handoff.mk

# Checks

.PHONY: ci model proof
ci:
	scripts/ci.sh

# The protocol models run outside CI, one at a time
model:
	$(MAKE) -C model/murphi model

# The changes to the tile controller after RTL freeze, each proven to change no cycle (the drain check's register
# equal to the check it replaced, the copies of read_half and tile_lost equal to their originals), and each proof
# failing on a faulty tile controller
proof:
	$(MAKE) -C model/formal proof proof-fault

# Netlist simulations and the checks of targets that sign-off does not measure
include scripts/sim.mk
include scripts/checks.mk
include scripts/floorplan_top.mk
include scripts/crossings.mk
include scripts/docs.mk

# Release run
# Both levels from their sources to GDS, the sign-off of each, and the project's own checks on the final netlists.
# It takes hours and runs outside CI. Every step runs even when an earlier one fails.
RELEASE_NETLISTS = $(SIM)/fcc/6_final.v $(SIM)/fcc_bank/6_final.v
RELEASE_STEPS = signoff-fcc_bank signoff-top-fcc handoff check-handoff check-handoff-faults checks fourstate \
	scan-shift mbist-netlist check-floorplan-fcc check-floorplan-fcc-faults crossings-fcc pin-order pin-order-faults
.PHONY: signoff
signoff:
	@failed=0; \
	for step in $(RELEASE_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step SIM_NETLISTS="$(RELEASE_NETLISTS)" || \
	    { echo "RELEASE FAIL $$step"; failed=$$((failed + 1)); }; \
	done; \
	echo "$$failed of $(words $(RELEASE_STEPS)) release steps failed"; [ $$failed -eq 0 ]

# The flow's own checks must reject each faulty input in tests/cases/: an SDC that leaves endpoints
# unconstrained, one naming a port that does not exist, one that lets two clocks reach a register, a macro
# moved onto its neighbour and a supply pin cut off.
FAULT = scripts/expect_fault.sh
.PHONY: check-flow-faults
check-flow-faults: place-fcc_bank synth-fcc abstract-fcc_bank
	$(FAULT) FLW-0101 env DATABASE=$(BANK)/2_3_scan.odb CONSTRAINTS=tests/cases/fcc_bank_unconstrained.sdc \
	  $(OPENROAD) flow/constraints.tcl
	$(FAULT) FLW-0100 env DATABASE=$(BANK)/2_3_scan.odb CONSTRAINTS=tests/cases/fcc_bank_unmatched.sdc \
	  $(OPENROAD) flow/constraints.tcl
	$(FAULT) FLW-0114 $(OPENROAD) tests/cases/fcc_bank_macro_overlap.tcl
	$(FAULT) FLW-0121 $(OPENROAD) tests/cases/fcc_bank_supply_open.tcl
	$(FAULT) FLW-0102 env NETLIST=$(TOP)/1_synth.v DESIGN=fcc BLOCK_LEF=$(FCC_BANK_LEF) BLOCK_LIBERTY=$(FCC_BANK_LIB) \
	  CONSTRAINTS=tests/cases/fcc_two_clocks.sdc $(OPENROAD) flow/constraints.tcl
	@# The top's floorplan must reject a netlist whose registers are not those that its placement regions name.
	@# It runs in a scratch folder of its own, so that a faulty netlist it failed to reject can't replace the top's floorplan.
	@for case in fcc_netlist_skew_renamed:FLW-0208 fcc_netlist_copy_merged:FLW-0207; do \
	  name=$${case%%:*}; code=$${case##*:}; scratch=build/checks/netlist-faults/$$name; \
	  rm -rf $$scratch && mkdir -p $$scratch/build/fcc && ln -s $(CURDIR)/flow $$scratch/flow && \
	  sed -f tests/cases/$$name.sed $(TOP)/1_synth.v > $$scratch/1_synth.v && \
	  ! cmp -s $(TOP)/1_synth.v $$scratch/1_synth.v || { echo "$$name.sed left the netlist as it was"; exit 1; }; \
	  ( cd $$scratch && $(CURDIR)/$(FAULT) $$code env FLOW_HOME=$(FLOW_HOME) FCC_NETLIST=1_synth.v \
	    FCC_BANK_LEF=$(CURDIR)/$(FCC_BANK_LEF) FCC_BANK_LIB=$(CURDIR)/$(FCC_BANK_LIB) \
	    $(OPENROAD) $(CURDIR)/flow/fcc/floorplan.tcl ) || exit 1; \
	  test ! -e $$scratch/build/fcc/2_1_floorplan.odb || { echo "$$name: a floorplan was written"; exit 1; }; \
	done
