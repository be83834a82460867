# Content stamps, read by the flow's make files
# A stamp is rewritten only when the content of its files changes. Stages that depend
# on it are redone after a change of content, and not after a checkout or a restored
# build folder has only given the files new dates.

.PHONY: FORCE
FORCE:

# $(call content_stamp,STAMP,FILES)
define content_stamp
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef
