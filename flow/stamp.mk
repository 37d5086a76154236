# CONTENT STAMPS
# Usage: $(call content_stamp,NAME,FILES,VARIABLES)
# Expands to NAME.stamp, which lists the SHA-256 of each committed file in FILES and the value of each make
# variable named in VARIABLES. A variable that is also named in KIT_VARIABLES names files of the kit, and the stamp
# lists their SHA-256 after its value. A stage names the stamp in place of those files and is redone when their
# content or the values change, whatever the files' dates. NAME lies in the build folder and may hold the % of a
# pattern rule.
#
# The stamp is remade on every call but rewritten only when its text changes, so its date is that of the last
# change. It is a prerequisite of the stage, so it sees the stage's target-specific values. Its recipe is marked +,
# so that make -t writes the text and not an empty stamp.
#
# make -n and make -q write nothing into the build folder. They write the stamp to a scratch folder and give the
# copy the date of NAME.stamp where the two texts are equal. NAME.stamp depends on its copy, and its recipe is a
# line without + that expands to nothing, so make -n takes NAME.stamp as changed exactly where a real call would
# rewrite it and prints no line for it. The + cannot be chosen stamp by stamp instead, because make keeps a + found
# after expansion on a pattern rule's recipe, for all its targets.
.PHONY: content-stamp-force
content-stamp-force:

# SHA-256 of each file, read once a make call
# Usage: $(call sha256_read,FILES)
sha256_read = $(if $(1),$(foreach line,$(shell sha256sum $(1) 2>/dev/null | sed 's/  /=/'),\
  $(eval sha256.$(word 2,$(subst =, ,$(line))) := $(word 1,$(subst =, ,$(line))))))
sha256_unread = $(foreach file,$(1),$(if $(sha256.$(file)),,$(file)))
file_sha256 = $(or $(sha256.$(1)),$(error content stamp: no SHA-256 of $(1)))

# Usage: $(call stamp_lines,FILES,VARIABLES)
stamp_files = $(1) $(foreach name,$(filter $(KIT_VARIABLES),$(2)),$($(name)))
stamp_file_line = '$(call file_sha256,$(1))  $(1)'
stamp_lines = $(call sha256_read,$(call sha256_unread,$(call stamp_files,$(1),$(2)))) \
  $(foreach file,$(1),$(call stamp_file_line,$(file))) \
  $(foreach name,$(2),'$(name)=$(subst ','\'',$($(name)))' \
    $(if $(filter $(name),$(KIT_VARIABLES)),$(foreach file,$($(name)),$(call stamp_file_line,$(file)))))

# Usage: $(call stamp_check,STAMP,RESULT)
stamp_check = $(if $(filter 0,$(.SHELLSTATUS)),$(2),$(error content stamp $(1) was not written))

# BUILD
define content_stamp_rule
.NOTINTERMEDIATE: $(1).stamp
$(1).stamp: $(2) content-stamp-force
	+$$(call stamp_check,$$@,$$(shell mkdir -p $$(@D) && printf '%s\n' $$(call stamp_lines,$(2),$(3)) > $$@.new \
	  && { cmp -s $$@.new $$@ && rm -f $$@.new || mv -f $$@.new $$@; }))
endef

# DRY RUN
stamp_dry_run := $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))

# The scratch folder must outlive the $(shell) that makes it, so a process of its own waits for make to end and
# then removes it.
ifneq ($(stamp_dry_run),)
STAMP_SCRATCH := $(shell folder=$$(mktemp -d $${TMPDIR:-/tmp}/content-stamps.XXXXXX) && make_pid=$$PPID \
  && { (while kill -0 $$make_pid 2>/dev/null; do sleep 1; done; rm -rf $$folder) < /dev/null > /dev/null 2>&1 & } \
  && echo $$folder)
ifeq ($(STAMP_SCRATCH),)
$(error content stamps: no scratch folder for a dry run)
endif
endif

stamp_of_copy = $(patsubst $(STAMP_SCRATCH)/%,%,$(1))
nothing :=

define content_stamp_dry_rule
.NOTINTERMEDIATE: $(1).stamp $(STAMP_SCRATCH)/$(1).stamp
$(1).stamp: $(STAMP_SCRATCH)/$(1).stamp
	$$(nothing)

$(STAMP_SCRATCH)/$(1).stamp: $(2) content-stamp-force
	+$$(call stamp_check,$$@,$$(shell mkdir -p $$(@D) && printf '%s\n' $$(call stamp_lines,$(2),$(3)) > $$@ \
	  && { cmp -s $$@ $$(call stamp_of_copy,$$@) && touch -r $$(call stamp_of_copy,$$@) $$@ || true; }))
endef

content_stamp = $(eval $(call content_stamp_$(if $(stamp_dry_run),dry_)rule,$(1),$(2),$(3)))$(1).stamp

# TOOL VERSIONS
# Usage: NAME = $(call tool_version,NAME,COMMAND)
# The command runs when a stamp first expands NAME, and NAME keeps its output for the rest of the make call.
tool_version = $(eval $(1) := $$(strip $$(shell $(2))))$(call tool_version_check,$(1),$(2))
tool_version_check = $(if $(filter 0,$(.SHELLSTATUS)),$(or $($(1)),$(error $(1): no output from $(2))),\
  $(error $(1): $(2) failed))

# Open tools run by the flow itself
OPENROAD_VERSION = $(call tool_version,OPENROAD_VERSION,openroad -version)
KLAYOUT_VERSION = $(call tool_version,KLAYOUT_VERSION,klayout -v)
