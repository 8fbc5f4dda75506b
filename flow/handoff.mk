# Hand-off views of both levels from their final databases

FLOW_HOME ?= /opt/orfs/flow
HANDOFF_BANK_DIR ?= build/fcc_bank
HANDOFF_TOP_DIR ?= build/fcc
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_MODES = func shift capture mbist
HANDOFF_OPENROAD = openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_LOGS = $(HANDOFF_OUT)/logs

# write_timing_model gives the supplies as plain input pins. Its Liberty is kept apart as an intermediate, and
# the delivered one has them as pg_pin groups with every signal pin related to them.
HANDOFF_INTERMEDIATE = $(HANDOFF_OUT)/intermediate
HANDOFF_SUPPLY_PINS = python3 scripts/liberty_supply_pins.py

handoff_inputs = for file in $(1); do \
	  test -s $$file || { echo "$@: $$file is missing or empty"; exit 1; }; \
	done

# Check a written file and enter it in the manifest: file, source, command
handoff_enter = test -s $(1) || { echo "$@: $(1) was not written"; exit 1; }; \
	printf '%-22s %-40s %s\n' $(notdir $(1)) $(2) '$(3)' >> $(dir $(1))MANIFEST.txt

# Each level is written into LEVEL.partial and moved into place once every file in it has been checked, so that
# a failed run leaves the last complete hand-off as it was.
handoff_finish = rm -rf $(1) && mv $(1).partial $(1)

.PHONY: handoff handoff-fcc_bank handoff-fcc
handoff: handoff-fcc_bank handoff-fcc

# Bank partition
HANDOFF_BANK = $(HANDOFF_OUT)/fcc_bank
HANDOFF_BANK_PARTIAL = $(HANDOFF_BANK).partial
HANDOFF_BANK_DATABASE = $(HANDOFF_BANK_DIR)/6_final.odb
HANDOFF_BANK_SPEF = $(HANDOFF_BANK_DIR)/6_final.spef
HANDOFF_BANK_VIEW = env FLOW_HOME=$(FLOW_HOME) DATABASE=$(HANDOFF_BANK_DATABASE) \
	CONSTRAINTS=constraints/fcc_bank_views.sdc
HANDOFF_BANK_MODE = env FLOW_HOME=$(FLOW_HOME) LEVEL=fcc_bank DATABASE=$(HANDOFF_BANK_DATABASE) \
	SPEF=$(HANDOFF_BANK_SPEF)

handoff-fcc_bank:
	@$(call handoff_inputs,$(HANDOFF_BANK_DATABASE) $(HANDOFF_BANK_SPEF) $(HANDOFF_BANK_DIR)/6_final.gds)
	rm -rf $(HANDOFF_BANK_PARTIAL)
	mkdir -p $(HANDOFF_BANK_PARTIAL) $(HANDOFF_LOGS) $(HANDOFF_INTERMEDIATE)
	@echo "fcc_bank hand-off from $(HANDOFF_BANK_DIR), $$(date -u '+%Y-%m-%d %H:%M UTC')" > $(HANDOFF_BANK_PARTIAL)/MANIFEST.txt

	cp $(HANDOFF_BANK_DIR)/6_final.gds $(HANDOFF_BANK_PARTIAL)/fcc_bank.gds
	@$(call handoff_enter,$(HANDOFF_BANK_PARTIAL)/fcc_bank.gds,$(HANDOFF_BANK_DIR)/6_final.gds,cp)
	cp $(HANDOFF_BANK_SPEF) $(HANDOFF_BANK_PARTIAL)/fcc_bank.spef
	@$(call handoff_enter,$(HANDOFF_BANK_PARTIAL)/fcc_bank.spef,$(HANDOFF_BANK_SPEF),cp)

# Abstract and Liberty, each corner in a session of its own
	for corner in slow typical fast; do \
	  lef=; [ $$corner = slow ] && lef=LEF=$(HANDOFF_BANK_PARTIAL)/fcc_bank.lef; \
	  model=$(HANDOFF_INTERMEDIATE)/fcc_bank_$${corner}_timing_model.lib; \
	  $(HANDOFF_BANK_VIEW) CORNER=$$corner LIBERTY=$$model $$lef \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/fcc_bank_views_$$corner.log flow/abstract.tcl || exit 1; \
	  $(HANDOFF_SUPPLY_PINS) $$model $(HANDOFF_BANK_PARTIAL)/fcc_bank_$$corner.lib || exit 1; \
	  $(call handoff_enter,$(HANDOFF_BANK_PARTIAL)/fcc_bank_$$corner.lib,$(HANDOFF_BANK_DATABASE),flow/abstract.tcl write_timing_model CORNER='$$corner' CONSTRAINTS=constraints/fcc_bank_views.sdc then scripts/liberty_supply_pins.py); \
	done
	@$(call handoff_enter,$(HANDOFF_BANK_PARTIAL)/fcc_bank.lef,$(HANDOFF_BANK_DATABASE),flow/abstract.tcl write_abstract_lef -bloat_occupied_layers)

# Constraints of each mode in a session of its own, the netlist with the first
	for mode in $(HANDOFF_MODES); do \
	  netlist=; [ $$mode = func ] && netlist=NETLIST=$(HANDOFF_BANK_PARTIAL)/fcc_bank.v; \
	  $(HANDOFF_BANK_MODE) CONSTRAINTS=constraints/fcc_bank_$$mode.sdc SDC=$(HANDOFF_BANK_PARTIAL)/fcc_bank_$$mode.sdc \
	    $$netlist $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/fcc_bank_$$mode.log flow/handoff.tcl || exit 1; \
	  $(call handoff_enter,$(HANDOFF_BANK_PARTIAL)/fcc_bank_$$mode.sdc,$(HANDOFF_BANK_DATABASE),flow/handoff.tcl write_sdc CONSTRAINTS=constraints/fcc_bank_'$$mode'.sdc SPEF=$(HANDOFF_BANK_SPEF)); \
	done
	@$(call handoff_enter,$(HANDOFF_BANK_PARTIAL)/fcc_bank.v,$(HANDOFF_BANK_DATABASE),flow/handoff.tcl write_verilog)

	@$(call handoff_finish,$(HANDOFF_BANK))
	@echo "$@: $(HANDOFF_BANK) written"

# Top level
HANDOFF_TOP = $(HANDOFF_OUT)/fcc
HANDOFF_TOP_PARTIAL = $(HANDOFF_TOP).partial
HANDOFF_TOP_DATABASE = $(HANDOFF_TOP_DIR)/6_final.odb
HANDOFF_TOP_SPEF = $(HANDOFF_TOP_DIR)/6_final.spef
HANDOFF_TOP_MODE = env FLOW_HOME=$(FLOW_HOME) LEVEL=fcc FCC_BANK_DIR=$(HANDOFF_BANK_DIR) \
	DATABASE=$(HANDOFF_TOP_DATABASE) SPEF=$(HANDOFF_TOP_SPEF)

handoff-fcc:
	@$(call handoff_inputs,$(HANDOFF_TOP_DATABASE) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_DIR)/6_final.gds \
	  $(HANDOFF_BANK_DIR)/fcc_bank_slow.lib $(HANDOFF_BANK_DIR)/fcc_bank_typical.lib $(HANDOFF_BANK_DIR)/fcc_bank_fast.lib)
	rm -rf $(HANDOFF_TOP_PARTIAL)
	mkdir -p $(HANDOFF_TOP_PARTIAL) $(HANDOFF_LOGS) $(HANDOFF_INTERMEDIATE)
	@echo "fcc hand-off from $(HANDOFF_TOP_DIR) with the partition views of $(HANDOFF_BANK_DIR)," \
	  "$$(date -u '+%Y-%m-%d %H:%M UTC')" > $(HANDOFF_TOP_PARTIAL)/MANIFEST.txt

	cp $(HANDOFF_TOP_DIR)/6_final.gds $(HANDOFF_TOP_PARTIAL)/fcc.gds
	@$(call handoff_enter,$(HANDOFF_TOP_PARTIAL)/fcc.gds,$(HANDOFF_TOP_DIR)/6_final.gds,cp)
	cp $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_PARTIAL)/fcc.spef
	@$(call handoff_enter,$(HANDOFF_TOP_PARTIAL)/fcc.spef,$(HANDOFF_TOP_SPEF),cp)

# Liberty, each corner in a session of its own with the partition's view of that corner
	for corner in slow typical fast; do \
	  model=$(HANDOFF_INTERMEDIATE)/fcc_$${corner}_timing_model.lib; \
	  env FLOW_HOME=$(FLOW_HOME) DATABASE=$(HANDOFF_TOP_DATABASE) CONSTRAINTS=constraints/fcc_views.sdc \
	    BLOCK_LIBERTY=$(HANDOFF_BANK_DIR)/fcc_bank_$$corner.lib CORNER=$$corner LIBERTY=$$model \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/fcc_views_$$corner.log flow/abstract.tcl || exit 1; \
	  $(HANDOFF_SUPPLY_PINS) $$model $(HANDOFF_TOP_PARTIAL)/fcc_$$corner.lib || exit 1; \
	  $(call handoff_enter,$(HANDOFF_TOP_PARTIAL)/fcc_$$corner.lib,$(HANDOFF_TOP_DATABASE),flow/abstract.tcl write_timing_model CORNER='$$corner' CONSTRAINTS=constraints/fcc_views.sdc then scripts/liberty_supply_pins.py); \
	done

# Constraints of each mode in a session of its own, the netlist and abstract with the first
	for mode in $(HANDOFF_MODES); do \
	  views=; [ $$mode = func ] && views="NETLIST=$(HANDOFF_TOP_PARTIAL)/fcc.v LEF=$(HANDOFF_TOP_PARTIAL)/fcc.lef"; \
	  $(HANDOFF_TOP_MODE) CONSTRAINTS=constraints/fcc_$$mode.sdc SDC=$(HANDOFF_TOP_PARTIAL)/fcc_$$mode.sdc \
	    $$views $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/fcc_$$mode.log flow/handoff.tcl || exit 1; \
	  $(call handoff_enter,$(HANDOFF_TOP_PARTIAL)/fcc_$$mode.sdc,$(HANDOFF_TOP_DATABASE),flow/handoff.tcl write_sdc CONSTRAINTS=constraints/fcc_'$$mode'.sdc SPEF=$(HANDOFF_TOP_SPEF)); \
	done
	@$(call handoff_enter,$(HANDOFF_TOP_PARTIAL)/fcc.v,$(HANDOFF_TOP_DATABASE),flow/handoff.tcl write_verilog)
	@$(call handoff_enter,$(HANDOFF_TOP_PARTIAL)/fcc.lef,$(HANDOFF_TOP_DATABASE),flow/handoff.tcl write_abstract_lef -bloat_occupied_layers)

	@$(call handoff_finish,$(HANDOFF_TOP))
	@echo "$@: $(HANDOFF_TOP) written"

# Read-back of the written views, as an integrator loads them: the LEF against the Liberty of each corner with its
# pg_pin supplies, and the netlist with its SPEF and each mode's SDC at the slow corner. A session without a result
# line counts as failed.
HANDOFF_CHECK = env FLOW_HOME=$(FLOW_HOME) BANK_HANDOFF=$(HANDOFF_BANK) openroad -no_init -threads 1 -exit \
	scripts/check_handoff.tcl
HANDOFF_CHECK_LOGS = $(HANDOFF_LOGS)/check
.PHONY: check-handoff check-handoff-faults
check-handoff:
	@rm -rf $(HANDOFF_CHECK_LOGS)
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	@for level in fcc_bank fcc; do \
	  for corner in slow typical fast; do \
	    LEVEL=$$level PART=views CORNER=$$corner HANDOFF=$(HANDOFF_OUT)/$$level $(HANDOFF_CHECK) \
	      > $(HANDOFF_CHECK_LOGS)/$${level}_views_$$corner.log 2>&1 & \
	  done; wait; \
	  for mode in $(HANDOFF_MODES); do \
	    LEVEL=$$level PART=netlist MODE=$$mode HANDOFF=$(HANDOFF_OUT)/$$level $(HANDOFF_CHECK) \
	      > $(HANDOFF_CHECK_LOGS)/$${level}_netlist_$$mode.log 2>&1 & \
	  done; wait; \
	done
	@failed=0; \
	logs=$$(ls $(HANDOFF_CHECK_LOGS)/*.log | wc -l); \
	[ $$logs -eq 14 ] || { echo "CHECK handoff FAIL $$logs of 14 read-back sessions ran"; failed=1; }; \
	for log in $(HANDOFF_CHECK_LOGS)/*.log; do \
	  line=$$(grep -m 1 '^CHECK' $$log) || line="CHECK $$(basename $$log .log) FAIL no result: $$(tail -n 1 $$log)"; \
	  echo "$$line"; \
	  case "$$line" in *" PASS "*) ;; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "$$failed of 14 read-back sessions failed"; [ $$failed -eq 0 ]

check-handoff-faults:
	@$(FAULT) 'LEF pins not in the Liberty' env LEVEL=fcc_bank PART=views CORNER=slow HANDOFF=$(HANDOFF_BANK) \
	  LIBERTY=tests/cases/handoff_bad_pins.lib $(HANDOFF_CHECK)
	@$(FAULT) 'unconstrained endpoints' env LEVEL=fcc_bank PART=netlist MODE=func HANDOFF=$(HANDOFF_BANK) \
	  CONSTRAINTS=tests/cases/handoff_no_clock.sdc $(HANDOFF_CHECK)
	@$(FAULT) 'plain inputs, not pg_pin groups' env LEVEL=fcc_bank PART=views CORNER=slow HANDOFF=$(HANDOFF_BANK) \
	  LIBERTY=tests/cases/handoff_plain_supplies.lib $(HANDOFF_CHECK)
	@$(FAULT) 'signal pins without related_power_pin' env LEVEL=fcc_bank PART=views CORNER=slow HANDOFF=$(HANDOFF_BANK) \
	  LIBERTY=tests/cases/handoff_unrelated_pins.lib $(HANDOFF_CHECK)
	@$(FAULT) 'no voltage_map' env LEVEL=fcc_bank PART=views CORNER=slow HANDOFF=$(HANDOFF_BANK) \
	  LIBERTY=tests/cases/handoff_unrelated_pins.lib $(HANDOFF_CHECK)
	@$(FAULT) 'has no VDD pin' $(HANDOFF_SUPPLY_PINS) tests/cases/handoff_bad_pins.lib \
	  $(HANDOFF_INTERMEDIATE)/supply_pins_fault.lib
	@$(FAULT) 'in the arguments of pin' $(HANDOFF_SUPPLY_PINS) tests/cases/handoff_broken_pin.lib \
	  $(HANDOFF_INTERMEDIATE)/supply_pins_fault.lib
