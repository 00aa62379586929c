# ECO revision sources, the base copied and patched by eco/*.patch

ECO_BUILD   ?= build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_COPIED  := rtl model tb sim design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources FORCE

eco-sources: $(ECO_BUILD)/src.done

# The hash file changes only with the inputs' content, so dates alone never
# redo the copy.
$(ECO_BUILD)/src.hash: FORCE
	@mkdir -p $(@D)
	@{ find $(ECO_COPIED) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(ECO_PATCHES) eco/eco.mk; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco sources: inputs changed"; fi

$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.hash
	rm -rf $(ECO_SOURCES) $@
	mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCES) -p1 --fuzz=0 --batch --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@
