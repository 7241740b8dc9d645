# Rebuild of a named release from its commit

HELP_TARGETS += rebuild-release

.PHONY: rebuild-release

# Release commits
RELEASE_COMMIT_1.0 := 1436211
RELEASE_COMMIT_1.1 := d67ea7e
RELEASE_COMMIT_2.0 := 7ad18cd
RELEASE_COMMIT_2.1 := a5d825f
RELEASE_COMMIT_2.2 := 9622849
RELEASE_COMMIT_3.0 := 467a6af
RELEASE ?=
RELEASE_RUN ?= rebuild-$(RELEASE)
RELEASE_DIR := build/release-$(RELEASE)
RELEASE_THREADS ?= 8

# Check out the release in a worktree of its own, build and sign it off there with an empty
# build folder, then compare its sign-off figures with those recorded at its commit
rebuild-release:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" \
	  || { echo "rebuild-release: RELEASE must be one of 1.0 1.1 2.0 2.1 2.2 3.0, not '$(RELEASE)'"; exit 1; }
	@echo "rebuild-release: release $(RELEASE) from commit $(RELEASE_COMMIT_$(RELEASE)) in $(RELEASE_DIR)"
	@if [ -e $(RELEASE_DIR) ]; then git worktree remove --force $(RELEASE_DIR) || rm -rf $(RELEASE_DIR); fi
	@git worktree prune
	git worktree add --detach $(RELEASE_DIR) $(RELEASE_COMMIT_$(RELEASE))
	@mkdir -p $(RELEASE_DIR)/build
	@status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory -C $(RELEASE_DIR) signoff THREADS=$(RELEASE_THREADS) \
	    > $(RELEASE_DIR)/build/signoff.log 2>&1 || status=1; \
	echo "rebuild-release: make signoff exited $$status after $$(( $$(date +%s) - start )) s"; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -C $(RELEASE_DIR) handoff RUN=$(RELEASE_RUN) THREADS=$(RELEASE_THREADS) \
	    > $(RELEASE_DIR)/build/handoff.log 2>&1 || status=1; \
	echo "rebuild-release: make handoff exited $$status after $$(( $$(date +%s) - start )) s"; \
	git show $(RELEASE_COMMIT_$(RELEASE)):runs/signoff.csv > $(RELEASE_DIR)/build/recorded.csv; \
	python3 scripts/compare_release.py --recorded $(RELEASE_DIR)/build/recorded.csv \
	    --signoff $(RELEASE_DIR)/build/signoff --out $(RELEASE_DIR)/build/compare.txt || status=1; \
	grep -h "SIGNOFF \(PASS\|FAIL\|OPEN\|ERROR\)" $(RELEASE_DIR)/build/signoff.log || status=1; \
	exit $$status
