# Release 3.2's write-back folded into the sources

# Synthesis of release 3.2's patched RTL, in a clean copy of its commit, against the synthesis of the
# sources at the commit that folded the patches in, register by register
FOLD_BASE ?= 855665d
FOLD_COMMIT ?= a6c44d6
FOLD_DIR = build/fold

.PHONY: fold-equivalence
fold-equivalence:
	rm -rf $(FOLD_DIR)/base $(FOLD_DIR)/fold && mkdir -p $(FOLD_DIR)/base $(FOLD_DIR)/fold
	git archive $(FOLD_BASE) | tar -x -C $(FOLD_DIR)/base
	git archive $(FOLD_COMMIT) | tar -x -C $(FOLD_DIR)/fold
	$(MAKE) -C $(FOLD_DIR)/base writeback-synth > $(FOLD_DIR)/base.log 2>&1 || (tail -5 $(FOLD_DIR)/base.log; false)
	$(MAKE) -C $(FOLD_DIR)/fold synth > $(FOLD_DIR)/fold.log 2>&1 || (tail -5 $(FOLD_DIR)/fold.log; false)
	$(call PROVE_PAIRED,$(FOLD_DIR)/base/build/writeback/synth/zrop.v,$(FOLD_DIR)/fold/build/synth/zrop.v,$(FOLD_DIR)/proof) \
	  > $(CURDIR)/$(FOLD_DIR)/proof.log 2>&1; status=$$?; \
	  $(call EQUIVALENCE_VERDICT,$(CURDIR)/$(FOLD_DIR)/proof); exit $$status

# Leave the default goal to the including Makefile
.DEFAULT_GOAL :=
