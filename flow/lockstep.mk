# LOCKSTEP AGAINST RELEASE 1.4
# The new RTL of each level runs beside release 1.4's RTL under the same
# random stimulus, and every output is compared in every cycle.
# LOCKSTEP_FORCE names levels to simulate even when their RTL equals the
# reference, for example LOCKSTEP_FORCE="teq_top teq_tile".
LOCKSTEP_COMMIT := 7b6b2ef
LOCKSTEP_REFERENCE := reference/release_1_4
LOCKSTEP_FORCE ?=
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8
LOCKSTEP_ARGS = --force "$(LOCKSTEP_FORCE)" --seeds "$(LOCKSTEP_SEEDS)"

.PHONY: lockstep lockstep-fault lockstep-reference
lockstep:
	scripts/lockstep/lockstep $(LOCKSTEP_ARGS)

# The reference is a copy of rtl/ at the release commit, with each level's
# file list, rewritten from git. CI's checkout may have no history, so the
# check reads only this copy.
lockstep-reference:
	git cat-file -e $(LOCKSTEP_COMMIT)^{commit} || { echo "git has no commit $(LOCKSTEP_COMMIT)"; exit 1; }
	rm -rf $(LOCKSTEP_REFERENCE)
	mkdir -p $(LOCKSTEP_REFERENCE)
	for file in $$(git ls-tree --name-only $(LOCKSTEP_COMMIT) rtl/); do \
	  git show $(LOCKSTEP_COMMIT):$$file > $(LOCKSTEP_REFERENCE)/$${file#rtl/}; \
	done
	for level in teq_tile teq_top; do \
	  git show $(LOCKSTEP_COMMIT):designs/$$level.json \
	    | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))' > $(LOCKSTEP_REFERENCE)/$$level.files; \
	done
	git rev-parse --short=7 $(LOCKSTEP_COMMIT) > $(LOCKSTEP_REFERENCE)/COMMIT

# The fault delays SWAP_DONE by one clk cycle in a copy of rtl/. The target
# passes only when the lockstep check fails on that copy with a mismatch.
LOCKSTEP_FAULT_BUILD := build/lockstep_fault
LOCKSTEP_FAULT_PATCH := scripts/lockstep/faults/swap_done_late.patch

lockstep-fault:
	rm -rf $(LOCKSTEP_FAULT_BUILD)
	mkdir -p $(LOCKSTEP_FAULT_BUILD)
	cp -r rtl $(LOCKSTEP_FAULT_BUILD)/rtl
	patch -p1 -d $(LOCKSTEP_FAULT_BUILD) < $(LOCKSTEP_FAULT_PATCH)
	status=0; \
	scripts/lockstep/lockstep --rtl $(LOCKSTEP_FAULT_BUILD)/rtl --work $(LOCKSTEP_FAULT_BUILD)/work \
	  --seeds "$(LOCKSTEP_SEEDS)" > $(LOCKSTEP_FAULT_BUILD)/lockstep.log 2>&1 || status=$$?; \
	grep -E '^(teq_|LOCKSTEP)' $(LOCKSTEP_FAULT_BUILD)/lockstep.log; \
	first=$$(grep -m 1 '^MISMATCH' $(LOCKSTEP_FAULT_BUILD)/lockstep.log); \
	if [[ $$status != 0 && -n $$first ]]; then \
	  echo "first mismatch: $$first"; \
	  echo "LOCKSTEP FAULT DETECTED"; \
	else \
	  echo "LOCKSTEP FAULT MISSED: the check did not fail with a mismatch on $(LOCKSTEP_FAULT_PATCH)"; \
	  exit 1; \
	fi
