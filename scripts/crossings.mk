# Register-to-register paths across the top's partition row, each mode in an openroad session of its own

CROSSINGS_ODB ?= build/fcc/3_place.odb
# A routed database is timed on the SPEF written next to it, a placed one on the placement estimate.
CROSSINGS_SPEF ?= $(wildcard $(basename $(CROSSINGS_ODB)).spef)
CROSSINGS_OUT ?= build/checks/crossings
CROSSINGS_BANK_DIR ?= build/fcc_bank
CROSSINGS_THREADS ?= 4
CROSSINGS_MODES = func capture mbist
CROSSINGS_ALLOWED ?= flow/fcc/row_crossings.txt

# The second ECO's routed top, whose drain check path crosses the row twice
CROSSINGS_FAULT_ODB ?= build/fcc-eco2/6_final.odb
CROSSINGS_FAULT_SPEF ?= $(wildcard $(basename $(CROSSINGS_FAULT_ODB)).spef)
CROSSINGS_FAULT_OUT ?= $(CROSSINGS_OUT)/fault

# $(call crossing_sessions,database,spef,folder) leaves the count of failed modes in the shell's $failed
crossing_sessions = mkdir -p $(3); failed=0; \
	for mode in $(CROSSINGS_MODES); do \
	  rm -f $(3)/$$mode.txt $(3)/$$mode.log; \
	  env FLOW_HOME=$(FLOW_HOME) FCC_BANK_DIR=$(CROSSINGS_BANK_DIR) DATABASE=$(1) SPEF=$(2) MODE=$$mode \
	    ALLOWED=$(CROSSINGS_ALLOWED) \
	    OUTPUT=$(3)/$$mode.txt openroad -no_init -threads $(CROSSINGS_THREADS) -exit scripts/crossing_paths.tcl \
	    > $(3)/$$mode.log 2>&1 || failed=$$((failed + 1)); \
	  if [ -s $(3)/$$mode.txt ]; then cat $(3)/$$mode.txt; else tail -n 5 $(3)/$$mode.log; fi; \
	  grep -q '^CHECK row_crossings' $(3)/$$mode.log || echo "CHECK row_crossings FAIL $$mode: the session ended early"; \
	done

.PHONY: crossings-fcc crossings-fcc-fault
crossings-fcc:
	@$(call crossing_sessions,$(CROSSINGS_ODB),$(CROSSINGS_SPEF),$(CROSSINGS_OUT)); \
	  echo "row crossings: $$failed of $(words $(CROSSINGS_MODES)) modes failed on $(CROSSINGS_ODB)"; \
	  [ $$failed -eq 0 ]

crossings-fcc-fault:
	@mkdir -p $(CROSSINGS_FAULT_OUT)
	@{ $(call crossing_sessions,$(CROSSINGS_FAULT_ODB),$(CROSSINGS_FAULT_SPEF),$(CROSSINGS_FAULT_OUT)); \
	  echo "$$failed"; } > $(CROSSINGS_FAULT_OUT)/sessions.log 2>&1; \
	  if [ "$$(tail -n 1 $(CROSSINGS_FAULT_OUT)/sessions.log)" = 0 ]; then \
	    echo "row crossings: $(CROSSINGS_FAULT_ODB) passed, but it must fail"; exit 1; fi; \
	  grep '^CROSSING FAIL' $(CROSSINGS_FAULT_OUT)/sessions.log || \
	    { grep '^CHECK' $(CROSSINGS_FAULT_OUT)/sessions.log; \
	      echo "row crossings: $(CROSSINGS_FAULT_ODB) failed without a double crossing"; exit 1; }; \
	  echo "row crossings: $(CROSSINGS_FAULT_ODB) rejected as expected"
