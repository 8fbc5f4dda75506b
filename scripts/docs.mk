# Documents generated from the placed databases: the pin order of both levels

DOCS = build/docs
PIN_ORDER_OPENROAD = openroad -no_init -threads 1 -exit

# Levels
# Each level's final database, from which the hand-off views are written; the committed tables came from the
# second ECO's (runs/route-fcc-6.rst). Each level's pins are read back against the LEF of its hand-off.
PIN_ORDER_DATABASE_fcc ?= $(TOP)/6_final.odb
PIN_ORDER_DATABASE_fcc_bank ?= build/fcc_bank/6_final.odb
PIN_ORDER_LEF_fcc ?= build/handoff/fcc/fcc.lef
PIN_ORDER_LEF_fcc_bank ?= build/handoff/fcc_bank/fcc_bank.lef
PIN_ORDER_PORTS_fcc = lk_req_valid lk_req_addr lk_req_tag lk_resp_valid lk_resp_retry lk_resp_data lk_resp_tag
PIN_ORDER_PORTS_fcc_bank = req_valid req_bank req_line req_byte resp_hit resp_data

# One run of the generator: level, LEF, output, log
pin_order_run = env DATABASE=$(PIN_ORDER_DATABASE_$(1)) LEF=$(2) OUTPUT=$(3) PORT_BUSES="$(PIN_ORDER_PORTS_$(1))" \
	PARTITION=fcc_bank COMMAND="make pin-order" $(PIN_ORDER_OPENROAD) scripts/pin_order.tcl > $(4) 2>&1

define pin_order_level
	@$(call pin_order_run,$(1),$(PIN_ORDER_LEF_$(1)),doc/generated/pin_order_$(1).rst,$(DOCS)/pin_order_$(1).log); \
	  status=$$?; grep '^CHECK' $(DOCS)/pin_order_$(1).log || tail -n 5 $(DOCS)/pin_order_$(1).log; exit $$status
endef

.PHONY: pin-order pin-order-faults
pin-order:
	@mkdir -p $(DOCS)
	$(call pin_order_level,fcc)
	$(call pin_order_level,fcc_bank)

# Faulty abstracts
# Each case moves one pin in a copy of a level's hand-off LEF. The generator must fail on that pin alone and
# write no table.
PIN_ORDER_FAULTS = $(DOCS)/faults

# case, level, the disagreement expected
define pin_order_fault
	@mkdir -p $(PIN_ORDER_FAULTS)
	sed -f tests/cases/$(1).sed $(PIN_ORDER_LEF_$(2)) > $(PIN_ORDER_FAULTS)/$(1).lef
	@! cmp -s $(PIN_ORDER_LEF_$(2)) $(PIN_ORDER_FAULTS)/$(1).lef || { echo "$(1): the case changed nothing"; exit 1; }
	@rm -f $(PIN_ORDER_FAULTS)/$(1).rst
	@if $(call pin_order_run,$(2),$(PIN_ORDER_FAULTS)/$(1).lef,$(PIN_ORDER_FAULTS)/$(1).rst,$(PIN_ORDER_FAULTS)/$(1).log); \
	  then echo "$(1): the pin order passed a moved pin"; exit 1; fi
	@grep '^CHECK' $(PIN_ORDER_FAULTS)/$(1).log | sed 's/^/$(1): /'
	@grep -q 'FAIL 1 of ' $(PIN_ORDER_FAULTS)/$(1).log
	@grep -qF '$(3)' $(PIN_ORDER_FAULTS)/$(1).log
	@test ! -e $(PIN_ORDER_FAULTS)/$(1).rst
endef

PIN_ORDER_MOVED_fcc_bank = resp_hit[3] is at
PIN_ORDER_MOVED_fcc = lk_resp_retry[7] is on the south edge in the LEF and on the north edge

pin-order-faults:
	$(call pin_order_fault,fcc_bank_pin_moved,fcc_bank,$(PIN_ORDER_MOVED_fcc_bank))
	$(call pin_order_fault,fcc_pin_on_south,fcc,$(PIN_ORDER_MOVED_fcc))
