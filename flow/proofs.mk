# Formal proofs for surviving mutants of the top: make mutant-proofs

PROOFS := build/proofs

# Units under proof by equivalence: the module compared, the RTL file that
# a recipe changes, the RTL read, the clock constraint for synthesis, the
# job and the outputs left out of the comparison.
# pix_data, pix_first, pix_last and pix_tile are read as 0 while pix_valid
# is low, because the interface leaves them undefined then
PROOF_TOP_pixel := rast_pixel_out_defined
PROOF_CHANGED_pixel := rtl/rast_pixel_out.sv
PROOF_RTL_pixel := rtl/rast_pixel_out.sv tests/cases/rast_pixel_out_defined.sv
PROOF_SDC_pixel := tests/cases/rast_pixel_out_defined.sdc
PROOF_KEEP_pixel :=
PROOF_JOB_pixel := rast_pixel_out_defined
PROOF_REMOVED_pixel :=

# Cases: recipe in tests/cases, unit, and 1 where a difference must be found
PROOF_EQUIV_CASES := mutant_110 mutant_110_fault
PROOF_UNIT_mutant_110 := pixel
PROOF_UNIT_mutant_110_fault := pixel
PROOF_DIFFERENCE_mutant_110_fault := 1

# mutant_proof CASE UNIT: the changed copy, its synthesis with the stage
# files, and the proof against the RTL
define mutant_proof
$(PROOFS)/$(1)/rtl/$(notdir $(PROOF_CHANGED_$(2))): $(PROOF_CHANGED_$(2)) tests/cases/$(1).patch
	mkdir -p $$(@D)
	patch -s --fuzz=0 --no-backup-if-mismatch -r - -o - $$< < tests/cases/$(1).patch > $$@.new \
	  || { rm -f $$@.new; echo "FAIL $(1): tests/cases/$(1).patch does not apply to $$<"; exit 1; }
	! cmp -s $$< $$@.new || { rm -f $$@.new; echo "FAIL $(1): the recipe changed nothing"; exit 1; }
	mv $$@.new $$@

$(PROOFS)/$(1)/synth/stages/hints.lec: LEVEL = $(PROOF_TOP_$(2))
$(PROOFS)/$(1)/synth/stages/hints.lec: RTL_FILES = $(patsubst $(PROOF_CHANGED_$(2)),$(PROOFS)/$(1)/rtl/$(notdir $(PROOF_CHANGED_$(2))),$(PROOF_RTL_$(2)))
$(PROOFS)/$(1)/synth/stages/hints.lec: SDC = $(PROOF_SDC_$(2))
$(PROOFS)/$(1)/synth/stages/hints.lec: KEEP_MODULES = $(PROOF_KEEP_$(2))
$(PROOFS)/$(1)/synth/stages/hints.lec: BLACKBOXES =
$(PROOFS)/$(1)/synth/stages/hints.lec: $(PROOFS)/$(1)/rtl/$(notdir $(PROOF_CHANGED_$(2))) $(PROOF_RTL_$(2)) \
  $(PROOF_SDC_$(2)) $(EQUIV_INPUTS)
	rm -rf $(PROOFS)/$(1)/synth
	$$(call run_synth_stages,$(PROOFS)/$(1)/synth)

.PHONY: proof-$(1)
proof-$(1): LEVEL = $(PROOF_TOP_$(2))
proof-$(1): RTL_FILES = $(PROOF_RTL_$(2))
proof-$(1): REMOVED_PORTS = $(PROOF_REMOVED_$(2))
proof-$(1): BLACKBOXES =
proof-$(1): $(PROOFS)/$(1)/synth/stages/hints.lec
	$$(call run_equiv_job,$(PROOFS)/$(1)/synth/synth.v,$(PROOFS)/$(1)/synth/stages,$(PROOFS)/$(1)/equiv,$(PROOF_JOB_$(2)),$(PROOF_DIFFERENCE_$(1)))
endef

$(foreach case,$(PROOF_EQUIV_CASES),$(eval $(call mutant_proof,$(case),$(PROOF_UNIT_$(case)))))

# Mutant 101 takes the swap stage's reset away. The stage shifts in
# front_valid, which the reset clears in its first cycle, so the stage is
# empty after eight reset cycles from any state. While the reset lasts the
# lanes' clear is held and the drain-set write is reset, so the stage drives
# nothing else, and after a reset of the specified length the tile is as
# without the change. The equivalence job gave no answer on the whole tile
# within 900 s, so a bounded proof from a free start state shows this on the
# changed copy. With seven reset cycles it must fail.
SWAP_PROOF_FILES := rtl/rast_pkg.sv rtl/rast_clock_gate.sv tb/unit/ICGx1_ASAP7_75t_R.sv rtl/rast_sync.sv \
  rtl/rast_lane.sv $(PROOFS)/mutant_101/rtl/rast_tile.sv tests/cases/rast_tile_swap_props.sv

$(PROOFS)/mutant_101/rtl/rast_tile.sv: rtl/rast_tile.sv tests/cases/mutant_101.patch
	mkdir -p $(@D)
	patch -s --fuzz=0 --no-backup-if-mismatch -r - -o - $< < tests/cases/mutant_101.patch > $@.new \
	  || { rm -f $@.new; echo "FAIL mutant_101: tests/cases/mutant_101.patch does not apply to $<"; exit 1; }
	! cmp -s $< $@.new || { rm -f $@.new; echo "FAIL mutant_101: the recipe changed nothing"; exit 1; }
	mv $@.new $@

.PHONY: proof-mutant_101 proof-mutant_101_short
proof-mutant_101: $(SWAP_PROOF_FILES)
	scripts/formal_bmc.sh $(PROOFS)/formal/mutant_101 rast_tile 24 pass -DRESET_CYCLES=8 $(SWAP_PROOF_FILES)

proof-mutant_101_short: $(SWAP_PROOF_FILES)
	scripts/formal_bmc.sh $(PROOFS)/formal/mutant_101_short rast_tile 24 fail -DRESET_CYCLES=7 $(SWAP_PROOF_FILES)

PROOF_CASES ?= $(PROOF_EQUIV_CASES) mutant_101 mutant_101_short

# Every case in turn, with one line a case and its time from recipe to
# verdict. Only the cases with a planted fault pass on a difference.
.PHONY: mutant-proofs
mutant-proofs:
	@mkdir -p $(PROOFS); status=0; \
	for case in $(PROOF_CASES); do \
	  log=$(PROOFS)/$$case.log; start=$$(date +%s); \
	  $(MAKE) --no-print-directory proof-$$case > $$log 2>&1; result=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(grep -E '^(PASS|FAIL) ' $$log | tail -1); \
	  if [ $$result -eq 0 ] && [[ $$verdict == PASS* ]]; then \
	    echo "PASS $$case in $$seconds s: $${verdict#PASS }"; \
	  else \
	    tail -15 $$log; echo "FAIL $$case in $$seconds s: $${verdict:-no verdict in $$log}"; status=1; \
	  fi; \
	done; \
	exit $$status
