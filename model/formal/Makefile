# Proofs that the tile controller's register changes after RTL freeze changed no cycle of the design: the MBIST
# drain check's register, and the copies of read_half and tile_lost

BUILD := $(abspath ../../build/formal)
RTL := $(abspath ../../rtl)
SBY := sby

.PHONY: proof proof-fault
.DELETE_ON_ERROR:

# $(call prove,folder,sby file,proof files,tile controller) runs one proof; the shell's status is its result
prove = rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)/rtl && \
	cp $(RTL)/fcc_pkg.sv $(RTL)/fcc_mbist.sv $(RTL)/fcc_reset.sv $(RTL)/fcc_reset_sync.sv $(RTL)/fcc_sync.sv \
	  $(RTL)/fcc_icg.sv $(BUILD)/$(1)/rtl && \
	cp $(4) $(BUILD)/$(1)/rtl/fcc_tile.sv && \
	cp $(2) $(3) $(BUILD)/$(1) && \
	cd $(BUILD)/$(1) && timeout 600 $(SBY) -f $(2) > sby.log 2>&1; status=$$?; tail -n 3 $(BUILD)/$(1)/sby.log

proof:
	@$(call prove,proof,drain_check.sby,drain_check_proof.sv icg_transparent.sv,$(RTL)/fcc_tile.sv); \
	  grep -q "DONE (PASS" $(BUILD)/proof/sby.log && [ $$status -eq 0 ]
	@$(call prove,copies,tile_copies.sby,tile_copies_proof.sv,$(RTL)/fcc_tile.sv); \
	  grep -q "DONE (PASS" $(BUILD)/copies/sby.log && [ $$status -eq 0 ]

# The same proofs on faulty tile controllers must find a counterexample: the drain check's with the late idle flag
# and with an idle flag blind to a rising ready, the copies' with read_half_east reset to the other half
proof-fault:
	mkdir -p $(BUILD)
	sed -f ../../tests/cases/drain_check_late.sed $(RTL)/fcc_tile.sv > $(BUILD)/fcc_tile_late.sv
	! cmp -s $(RTL)/fcc_tile.sv $(BUILD)/fcc_tile_late.sv
	@$(call prove,fault,drain_check.sby,drain_check_proof.sv icg_transparent.sv,$(BUILD)/fcc_tile_late.sv); \
	  grep -q "DONE (FAIL" $(BUILD)/fault/sby.log
	sed -f ../../tests/cases/drain_check_ready.sed $(RTL)/fcc_tile.sv > $(BUILD)/fcc_tile_ready.sv
	! cmp -s $(RTL)/fcc_tile.sv $(BUILD)/fcc_tile_ready.sv
	@$(call prove,ready_fault,drain_check.sby,drain_check_proof.sv icg_transparent.sv,$(BUILD)/fcc_tile_ready.sv); \
	  grep -q "DONE (FAIL" $(BUILD)/ready_fault/sby.log
	sed -f ../../tests/cases/tile_copy_reset.sed $(RTL)/fcc_tile.sv > $(BUILD)/fcc_tile_copy_reset.sv
	! cmp -s $(RTL)/fcc_tile.sv $(BUILD)/fcc_tile_copy_reset.sv
	@$(call prove,copies_fault,tile_copies.sby,tile_copies_proof.sv,$(BUILD)/fcc_tile_copy_reset.sv); \
	  grep -q "DONE (FAIL" $(BUILD)/copies_fault/sby.log
