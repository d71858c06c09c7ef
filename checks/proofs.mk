# Equivalence of changed units with release 1.0's RTL (make proofs, make proofs-fault)

RELEASE_COMMIT := 6f9f124
PROOF_UNITS := code_buffer correlator
PROOF_DIR := $(BUILD_DIR)/proofs

#   $(call proof_run,UNIT,GATE_FILE,LOG)
define proof_run
mkdir -p "$$(readlink -m $(PROOF_DIR))"; \
git show $(RELEASE_COMMIT):rtl/$(1).sv > $(PROOF_DIR)/$(1).release.sv; \
EQUIV_UNIT=$(1) EQUIV_GOLD=$(PROOF_DIR)/$(1).release.sv EQUIV_GATE=$(2) $(YOSYS) -c checks/unit_equiv.tcl > $(3) 2>&1
endef

.PHONY: proofs proofs-fault
proofs:
	@for unit in $(PROOF_UNITS); do \
	    echo "[proof] $$unit against $(RELEASE_COMMIT)"; \
	    $(call proof_run,$$unit,rtl/$$unit.sv,$(PROOF_DIR)/$$unit.log) || { tail -n 20 $(PROOF_DIR)/$$unit.log; exit 1; }; \
	    grep -h 'Equivalence successfully proven' $(PROOF_DIR)/$$unit.log | head -n 1; \
	done

# A copy of the code buffer whose slot B drops the inversion must fail
proofs-fault:
	@mkdir -p "$$(readlink -m $(PROOF_DIR))"
	@sed 's/following_inverted <= ~fetch_data;/following_inverted <= fetch_data;/' rtl/code_buffer.sv > $(PROOF_DIR)/code_buffer.broken.sv
	@! cmp -s rtl/code_buffer.sv $(PROOF_DIR)/code_buffer.broken.sv || { echo "the fault was not applied"; exit 1; }
	@echo "[proof] code_buffer with the inversion of slot B dropped"
	@if $(call proof_run,code_buffer,$(PROOF_DIR)/code_buffer.broken.sv,$(PROOF_DIR)/code_buffer.broken.log); then \
	    echo "the proof passed a broken code buffer"; exit 1; fi
	@grep -q 'unproven \$$equiv cells in .equiv_status -assert' $(PROOF_DIR)/code_buffer.broken.log || { \
	    echo "the proof failed, but not on unproven points:"; tail -n 20 $(PROOF_DIR)/code_buffer.broken.log; exit 1; }
	@echo "the proof fails on the broken code buffer, as it must"
