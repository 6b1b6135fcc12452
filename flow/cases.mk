# old reset case at the 983.04 MHz grade
# The reset cases written before the generator took its cycle counts at 1.0172 ns hold dsp_rst_n for 38 cycles, which is 38.65 ns at that period, so the bench must refuse them. Their files are taken from the last commit that holds them, and the run is narrowed to reset_min in the copy's own design file.
OLD_RESET_COMMIT := 992f3a424d74a5f443a4f1692f1e211c22631023
OLD_RESET_TREE ?= build/cases_old_reset
OLD_RESET_CONFIG ?= signoff/ibadan_cfr_983.toml

.PHONY: bench-old-reset-case
bench-old-reset-case:
	@git cat-file -e $(OLD_RESET_COMMIT)^{commit} || { echo "bench-old-reset-case: commit $(OLD_RESET_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(OLD_RESET_TREE)
	mkdir -p $(OLD_RESET_TREE)/tests/cases
	cp -a rtl tb macros model signoff design_983.json $(OLD_RESET_TREE)/
	cp --parents doc/plan.rst flow/grade_983/config.mk constraints/grade_983/func.sdc $(OLD_RESET_TREE)/
	for part in meta stim exp0 exp1 apb; do \
	  git show $(OLD_RESET_COMMIT):tests/cases/reset_min.$$part.hex > $(OLD_RESET_TREE)/tests/cases/reset_min.$$part.hex || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); design["bench"]["plusargs"] = ["+test=reset_min"]; json.dump(design, open(path, "w"), indent=2)' \
	  $(OLD_RESET_TREE)/design_983.json
	cd $(OLD_RESET_TREE) && ! signoff run $(OLD_RESET_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/bench > run.log
	grep -q '^PASS  design' $(OLD_RESET_TREE)/run.log
	grep 'fail run/test=reset_min: BENCH FAIL case reset_min holds the dsp reset under 40 ns' $(OLD_RESET_TREE)/run.log
	@echo "the bench refuses the old reset_min case at 1.0172 ns, as it must"
