# Past releases rebuilt from their own commits, and builds against the release tables in releases/

RELEASE_CHECK = python3 flow/check_release.py
RELEASE ?= 1.2
RELEASE_BUILD ?= build/release-$(RELEASE)

.PHONY: release_rebuild release_sources check_release41 release41_table check_release_fails

# make release_rebuild RELEASE=1.2 exports commit 022c9ae and rebuilds releases 1.0, 1.1 and 1.2 there;
# RELEASE=2.0, 2.1 and 3.0 export the commits of their release runs, f7ec49f, 4f2baf2 and a995a07.
release_rebuild:
	flow/release_rebuild.sh $(RELEASE) $(RELEASE_BUILD)

# The sources of a past release and its level's sign-off inputs, without a build
release_sources:
	flow/release_rebuild.sh --sources $(RELEASE) $(RELEASE_BUILD)

# Release 4.1 is the layout of build/back, held to its table by make signoff.
check_release41: views
	$(RELEASE_CHECK) releases/4.1.sums $(BACK_BUILD)

# The release 4.1 table, written from a build with the files of release 4.0's table
release41_table: views
	$(RELEASE_CHECK) --write releases/4.0.sums $(BACK_BUILD) \
	  "# Release 4.1 hand-off files under build/back, written by make release41_table" > releases/4.1.sums

# A table with one digest changed must fail.
check_release_fails:
	mkdir -p $(CHECKS_BUILD)/bad
	awk '!/^#/ && !done { $$2 = substr($$2, 1, 63) (substr($$2, 64) == "0" ? "1" : "0"); done = 1 } { print }' \
	  releases/4.1.sums > $(CHECKS_BUILD)/bad/release.sums
	! $(RELEASE_CHECK) $(CHECKS_BUILD)/bad/release.sums $(BACK_BUILD) > $(CHECKS_BUILD)/bad/release.log 2>&1
	cat $(CHECKS_BUILD)/bad/release.log
	grep -E "^differ +gds .*final/pgd_top.gds" $(CHECKS_BUILD)/bad/release.log
	grep -E "^check_release FAILED: 1 of 11 files differ" $(CHECKS_BUILD)/bad/release.log
