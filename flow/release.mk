# Rebuilt releases against their tables in releases/

RELEASE_CHECK = python3 flow/check_release.py

.PHONY: check_release10 check_release11 check_release12 check_release_fails release12_table

check_release10: views
	$(RELEASE_CHECK) releases/1.0.sums $(BACK_BUILD)

check_release11: eco_views
	$(RELEASE_CHECK) releases/1.1.sums $(ECO_BUILD)

check_release12: eco2_views
	$(RELEASE_CHECK) releases/1.2.sums $(ECO2_BUILD)

# The release 1.2 table, written from a build with the files of release 1.1's table
release12_table: eco2_views
	$(RELEASE_CHECK) --write releases/1.1.sums $(ECO2_BUILD) \
	  "# Release 1.2 hand-off files under build/eco2, written by make release12_table" > releases/1.2.sums

# A table with one digest changed must fail.
check_release_fails:
	mkdir -p $(CHECKS_BUILD)/bad
	awk '!/^#/ && !done { $$2 = substr($$2, 1, 63) (substr($$2, 64) == "0" ? "1" : "0"); done = 1 } { print }' \
	  releases/1.0.sums > $(CHECKS_BUILD)/bad/release.sums
	! $(RELEASE_CHECK) $(CHECKS_BUILD)/bad/release.sums $(BACK_BUILD) > $(CHECKS_BUILD)/bad/release.log 2>&1
	cat $(CHECKS_BUILD)/bad/release.log
	grep -E "^differ +gds .*final/pgd_top.gds" $(CHECKS_BUILD)/bad/release.log
	grep -E "^check_release FAILED: 1 of 12 files differ" $(CHECKS_BUILD)/bad/release.log
