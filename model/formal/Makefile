# Proof that the MBIST drain check's register changed no cycle of the design

BUILD := $(abspath ../../build/formal)
RTL := $(abspath ../../rtl)
SBY := sby

.PHONY: proof proof-fault
.DELETE_ON_ERROR:

proof:
	rm -rf $(BUILD)/proof && mkdir -p $(BUILD)/proof/rtl
	cp $(RTL)/fcc_pkg.sv $(RTL)/fcc_tile.sv $(RTL)/fcc_mbist.sv $(RTL)/fcc_sync.sv $(RTL)/fcc_icg.sv $(BUILD)/proof/rtl
	cp drain_check.sby drain_check_proof.sv icg_transparent.sv $(BUILD)/proof
	cd $(BUILD)/proof && timeout 600 $(SBY) -f drain_check.sby > sby.log 2>&1; status=$$?; \
	  tail -n 3 sby.log; grep -q "DONE (PASS" sby.log && [ $$status -eq 0 ]

# The same proof on a tile controller with the late idle flag must find a counterexample
proof-fault:
	rm -rf $(BUILD)/fault && mkdir -p $(BUILD)/fault/rtl
	cp $(RTL)/fcc_pkg.sv $(RTL)/fcc_mbist.sv $(RTL)/fcc_sync.sv $(RTL)/fcc_icg.sv $(BUILD)/fault/rtl
	sed -f ../../tests/cases/drain_check_late.sed $(RTL)/fcc_tile.sv > $(BUILD)/fault/rtl/fcc_tile.sv
	! cmp -s $(RTL)/fcc_tile.sv $(BUILD)/fault/rtl/fcc_tile.sv
	cp drain_check.sby drain_check_proof.sv icg_transparent.sv $(BUILD)/fault
	cd $(BUILD)/fault && timeout 600 $(SBY) -f drain_check.sby > sby.log 2>&1; \
	  tail -n 3 sby.log; grep -q "DONE (FAIL" sby.log
