# CONTENT STAMPS
# Usage: $(call content_stamp,NAME,FILES,VARIABLES)
# Expands to NAME.stamp, which lists the SHA-256 of each committed file in FILES and the value of each make
# variable named in VARIABLES. A stage names the stamp in place of those files and is redone when their content or
# the values change, whatever the files' dates. NAME lies in the build folder and may hold the % of a pattern rule.
#
# The stamp is remade on every call but rewritten only when its text changes, so its date is that of the last
# change. It is a prerequisite of the stage, so it sees the stage's target-specific values. Its recipe is marked
# + and expands to nothing, which makes make -n update the stamp as well and print exactly the stages that a real
# call would run. A make -n with other values therefore leaves the stamp at those values.
.PHONY: content-stamp-force
content-stamp-force:

define content_stamp_rule
.NOTINTERMEDIATE: $(1).stamp
$(1).stamp: $(2) content-stamp-force
	+$$(shell mkdir -p $$(@D) && { $(if $(2),sha256sum $(2) &&) \
	  printf '%s\n' $$(foreach name,$(3),'$$(name)=$$(subst ','\'',$$($$(name)))'); } > $$@.new \
	  && { cmp -s $$@.new $$@ && rm -f $$@.new || mv -f $$@.new $$@; })$$(if $$(filter 0,$$(.SHELLSTATUS)),,$$(error content stamp $$@ was not written))
endef

content_stamp = $(eval $(call content_stamp_rule,$(1),$(2),$(3)))$(1).stamp
