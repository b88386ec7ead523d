# derivative levels: a level of release 1.2's function implemented again from RTL to GDS
#
# Each is built in a copy laid out like the project's root (build/NAME): the patched sources, the flow and
# the checks, with the level's own constraints and layout scripts over them. The flow runs inside the copy
# unchanged, in its own build folder, so that rtl/, tb/, model/, constraints/, flow/ and eco/ read exactly
# as before to the releases. Each level's folder (speed_grade/, dual/) holds its make include, its
# constraints/ and flow/ that go over the copy's, and its own scripts.
DERIVATIVE_FOLDERS := speed_grade dual
DERIVATIVE_TREE := Makefile ci.mk $(wildcard doc/*.rst) \
    $(shell find tools flow signoff/checks eco constraints $(DERIVATIVE_FOLDERS) -type f -not -name '*.pyc' 2>/dev/null | sort)

define derivative_digest
$(1)/digest/$(2): $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call derivative,PREFIX,COPY,FOLDER,PATCHES,LIMITS,PERIOD,CASES)
# PREFIX-copy makes the copy, and PREFIX-TARGET runs any target of the flow or of the checks inside it, whose
# drop check at FF takes its memory powers and limit from the level's limits. The bench reads its cases
# from CASES below the folder that it runs in, so the copy's own patched cases stand there too, for a run
# of the bench made inside the copy.
define derivative
$(eval $(call derivative_digest,$(2),copy,$(ECO_SOURCES) $(4) $(5) $(DERIVATIVE_TREE)))

.PHONY: $(1)-copy
$(1)-copy: $(2)/design.json

$(2)/design.json: $(2)/digest/copy
	cd $(2) 2>/dev/null && rm -rf design.json signoff_design.json rtl tb model tests tools flow signoff eco constraints doc $(DERIVATIVE_FOLDERS) Makefile ci.mk; true
	mkdir -p $(2)/doc $(2)/signoff
	cp -r design.json rtl tb model tests tools flow eco constraints $(DERIVATIVE_FOLDERS) Makefile ci.mk $(2)/
	cp -r signoff/checks $(5) $(2)/signoff/
	cp doc/*.rst $(2)/doc/
	for patch in $(4); do patch -d $(2) -p1 --quiet --no-backup-if-mismatch < $$$$patch || exit 1; done
	rm -rf $(2)/build/eco/llr_limit/tests $(2)/build/speed_grade && mkdir -p $(2)/$(7) && cp -r $(2)/tests/cases $(2)/$(7)/
	cp $(3)/constraints/* $(2)/constraints/
	if [ -n "$$$$(ls $(3)/flow)" ]; then cp $(3)/flow/* $(2)/flow/; fi
	python3 flow/derivative_copy.py $(2) $(6)

$(1)-%: $(1)-copy
	CHECK_LIMITS=$(5) $$(MAKE) --no-print-directory -C $(2) $$*
endef
