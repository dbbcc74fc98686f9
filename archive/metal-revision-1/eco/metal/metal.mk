# METAL REVISION 1
# The revision's RTL, model and benches are the released sources with the revision's patch applied,
# in a copy of their own. The copy is made again when the patch or the content of any source changes.
METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_PATCH := eco/metal/revision1.patch
METAL_TREES := rtl model tb sim
METAL_SOURCES = $(sort $(shell find $(METAL_TREES) -type f))

.PHONY: metal-src
metal-src: $(METAL_SRC)/rtl/files.f

$(METAL)/src.sha: $(METAL_PATCH) eco/metal/metal.mk $(METAL_SOURCES) FORCE
	$(update_stamp)

# A hunk that applies only at an offset is refused too, because then the sources have moved under
# the patch and it must be made again.
$(METAL_SRC)/rtl/files.f: $(METAL)/src.sha
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@cp -r $(METAL_TREES) $(METAL_SRC)/
	@cd $(METAL_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -i $(abspath $(METAL_PATCH)) > $(abspath $(METAL))/patch.log 2>&1 \
	  || { cat $(abspath $(METAL))/patch.log; echo "$(METAL_PATCH) does not apply to the sources"; exit 1; }
	@if grep -q 'offset' $(METAL)/patch.log; then \
	  cat $(METAL)/patch.log; echo "$(METAL_PATCH) applies only at an offset"; exit 1; fi
	@sed -E 's#^(\s*)rtl/#\1$(METAL_SRC)/rtl/#' rtl/files.f > $@
