# release 1.1 base
# The metal revision must sit on the masks of release 1.1, so that base is built from the release commit's own files, which a full clone of main holds. A shallow clone is deepened from its origin first, and the build stops if the commit is still missing.
BASE_COMMIT = 8f5d4b9c9291a9ae85aa9aa0549f54d4c08dca66
BASE_TREE = $(CURDIR)/build/base
BASE_RESULTS = $(BASE_TREE)/build/flow/results/asap7/ibadan_cfr/eco

# The release tree's make gets none of this make's variables, so a setting given here cannot change the base. make also exports command-line variables to the environment, so those are taken out too.
BASE_MAKE = env -u MAKEFLAGS -u MFLAGS $(addprefix -u ,$(foreach setting,$(MAKEOVERRIDES),$(firstword $(subst =, ,$(setting))))) \
  GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(BASE_TREE)

.PHONY: base-tree base
base-tree:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || [ "$$(git rev-parse --is-shallow-repository)" != true ] || git fetch --quiet --unshallow || true
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { echo "base-tree: commit $(BASE_COMMIT) of release 1.1 is not in this clone's history"; exit 1; }
	@if [ "$$(cat $(BASE_TREE)/.base_commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  rm -rf $(BASE_TREE) && mkdir -p $(BASE_TREE) && \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE) && \
	  echo $(BASE_COMMIT) > $(BASE_TREE)/.base_commit && \
	  echo "base-tree: release 1.1 sources of $(BASE_COMMIT) in $(BASE_TREE)"; \
	fi
	@git archive $(BASE_COMMIT) | tar -d -C $(BASE_TREE) || { echo "base-tree: $(BASE_TREE) differs from $(BASE_COMMIT)"; exit 1; }

base: base-tree
	$(BASE_MAKE) eco

# layer digest of the base
# The committed digest was taken from the GDS of the release 1.1 build, whose SHA-256 heads the file and matches the release notes. The case moves one register of the rebuilt base by one placement site in a copy of its GDS, so the check must fail.
BASE_DIGEST = handoff/release_1_1/layer_digest.tsv
LAYER_DIGEST = klayout -b -r scripts/layer_digest.py -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

.PHONY: base-digest base-digest-case
base-digest:
	@test -f $(BASE_RESULTS)/6_final.gds || { echo "FAIL digest: no base GDS at $(BASE_RESULTS)/6_final.gds (make base)"; exit 1; }
	mkdir -p build/digest
	$(LAYER_DIGEST) -rd gds=$(BASE_RESULTS)/6_final.gds -rd expect=$(BASE_DIGEST) | tee build/digest/base.log
	grep -q '^PASS digest' build/digest/base.log

base-digest-case:
	mkdir -p build/digest
	klayout -b -r scripts/move_cell.py -rd gds=$(BASE_RESULTS)/6_final.gds -rd out=build/digest/moved.gds | tee build/digest/moved.log
	! $(LAYER_DIGEST) -rd gds=build/digest/moved.gds -rd expect=$(BASE_DIGEST) > build/digest/moved_compare.log
	grep -q '^FAIL digest' build/digest/moved_compare.log
	grep -q '^changed	19/0	' build/digest/moved_compare.log
	@echo "the digest check fails on a base with one cell moved, as it must"
