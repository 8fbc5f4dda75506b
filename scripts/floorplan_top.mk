# Floorplan and scan targets of the top, held against its placed or routed database
#
# FLOORPLAN_TOP_BANK_DATABASE is the partition database whose chains the top's partitions carry, the one that its
# abstract was written from. The target takes the databases as they are and builds neither.

FLOORPLAN_TOP_DATABASE ?= $(TOP)/3_place.odb
FLOORPLAN_TOP_BANK_DATABASE ?= $(BANK)/3_place.odb
FLOORPLAN_TOP_OUT ?= build/checks/floorplan-top

# The specification's floorplan and scan targets. The top layer and the die area are read from the limits.
FLOORPLAN_TOP_LIMITS = LIMITS=signoff/fcc.limits.toml PARTITIONS=8 ASPECT_RATIO=6 CHANNEL_LIMIT_UM=12 \
	CHAIN_LIMIT=400 CHAIN_SPREAD_PCT=5
FLOORPLAN_TOP_ENV = env FLOW_HOME=$(FLOW_HOME) $(FLOORPLAN_TOP_LIMITS) BANK_DATABASE=$(FLOORPLAN_TOP_BANK_DATABASE)
FLOORPLAN_TOP_OPENROAD = openroad -no_init -threads 1 -exit

.PHONY: check-floorplan-fcc check-floorplan-fcc-faults
check-floorplan-fcc:
	@mkdir -p $(FLOORPLAN_TOP_OUT)
	$(FLOORPLAN_TOP_ENV) DATABASE=$(FLOORPLAN_TOP_DATABASE) \
	  $(FLOORPLAN_TOP_OPENROAD) -log $(FLOORPLAN_TOP_OUT)/check_floorplan.log scripts/check_floorplan_top.tcl

# The faulty copy must fail, and with each of its faults
check-floorplan-fcc-faults:
	@mkdir -p $(FLOORPLAN_TOP_OUT)
	rm -f $(FLOORPLAN_TOP_OUT)/floorplan_faults.odb
	env FLOW_HOME=$(FLOW_HOME) DATABASE=$(FLOORPLAN_TOP_DATABASE) FAULTS=$(FLOORPLAN_TOP_OUT)/floorplan_faults.odb \
	  $(FLOORPLAN_TOP_OPENROAD) -log $(FLOORPLAN_TOP_OUT)/floorplan_faults.log tests/cases/fcc_floorplan_faults.tcl
	$(FLOORPLAN_TOP_ENV) DATABASE=$(FLOORPLAN_TOP_OUT)/floorplan_faults.odb \
	  $(FLOORPLAN_TOP_OPENROAD) scripts/check_floorplan_top.tcl > $(FLOORPLAN_TOP_OUT)/check_floorplan_faults.log 2>&1; \
	  grep -q '^FLOORPLAN FAIL' $(FLOORPLAN_TOP_OUT)/check_floorplan_faults.log || \
	  { echo "the floorplan check passed its faulty copy"; exit 1; }
	@for fault in 'u_bank2 is MX, not R0' 'channel between u_bank4 and u_bank5 is 12.94 um' \
	    'u_bank6 stands 2.160 um above the row' 'lk_resp_data\[40\] is on the south edge' \
	    'lookup port 6 is not east of port 5' 'stands in the partition row at x 175.528 um' \
	    'tdo stands at y 10.012 um, not above the partition row' 'fill_valid stands at x .* outside the fill span' \
	    'the database routes signals on levels 2 to 8' 'lk_req_valid\[0\] has a wire on M8' \
	    'top chain 0 holds 450 flops'; do \
	  line=$$(grep -m 1 "^FAIL .*$$fault" $(FLOORPLAN_TOP_OUT)/check_floorplan_faults.log) || \
	    { echo "the floorplan check missed: $$fault"; exit 1; }; \
	  echo "rejected as expected: $$line"; \
	done
