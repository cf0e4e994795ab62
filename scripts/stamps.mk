ifndef stamps_read
stamps_read := 1

# A stage depends on a stamp of the committed files it reads rather than on their dates, because every
# checkout dates them anew while the build folder is kept. The stamp holds their sha256 sums and is
# rewritten only when a sum or the list changes.

.PHONY: FORCE
FORCE:

# relative paths outside the build folder; build products and installed files keep their dates
committed = $(filter-out /% build/%,$(1))

# $(call stamped,STAMP,FILES): the FILES that keep their dates, then STAMP for the committed ones
stamped = $(filter-out $(call committed,$(2)),$(2)) \
  $(if $(call committed,$(2)),$(call content_stamp,$(1),$(sort $(call committed,$(2)))))

content_stamp = $(eval $(call content_stamp_rule,$(1),$(2)))$(1)

# A stamp that two rules give different files would be rewritten by each in turn.
define content_stamp_rule
ifeq ($$(origin stamp_files_$(1)),undefined)
stamp_files_$(1) := $(2)
$(1): FORCE
	+@$$(write_stamp)
else ifneq ($$(stamp_files_$(1)),$(2))
$$(error $(1) is the stamp of "$$(stamp_files_$(1))" and of "$(2)")
endif
endef

# A new stamp is dated at the epoch, so that a build folder made before it keeps its results; an empty
# folder builds every stage anyway. The recipe runs under make -n too (+), so that a dry run compares
# the same dates as a real one.
write_stamp = mkdir -p $(@D) && sha256sum $(stamp_files_$@) > $@.$$$$ || { rm -f $@.$$$$; exit 1; }; \
  if test ! -e $@; then touch -d @0 $@.$$$$ && mv $@.$$$$ $@; \
  elif cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

endif
