.PHONY: FORCE
FORCE:

# content stamps
# A stamp lists the hash of every input of a stage and the stage's settings.
# It is rewritten only when that list changes, and the stage depends on the
# stamp alone, so a stage reruns on changed content and never on a newer date
# (a fresh checkout, a touch). A missing input stops the stamp. Paths in
# the checkout are listed relative to it, so a build folder moved to another
# checkout keeps its stamps.
# Use as the recipe of a stamp whose prerequisites are the inputs and FORCE:
# $(call content_stamp,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.sums
	@sed 's| $(CURDIR)/| |' $@.sums > $@.new && rm $@.sums
	@printf '%s\n' '$(1)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef
