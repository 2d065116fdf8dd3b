# Sources of release 1.1

# The RTL, bench and model of release 1.0 stay as they are, so that make
# rebuilds its layout. Release 1.1 changes them by the patches in eco/, which
# are applied in name order to a copy of rtl/, tb/ and model/. The copy is
# replaced only when its content changes, so later steps see the same files.
ECO_SOURCES = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources
eco-sources:
	@rm -rf $(ECO_SOURCES).new && mkdir -p $(ECO_SOURCES).new
	@cp -r rtl tb model $(ECO_SOURCES).new/
	@for patch_file in $(ECO_PATCHES); do \
		echo "eco-sources: applying $$patch_file"; \
		patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -s -p1 \
			-d $(ECO_SOURCES).new < $$patch_file || { echo "eco-sources: FAIL, $$patch_file does not apply"; exit 1; }; \
	done
	@if [ -d $(ECO_SOURCES) ] && diff -r -q $(ECO_SOURCES) $(ECO_SOURCES).new > /dev/null; then \
		rm -rf $(ECO_SOURCES).new; echo "eco-sources: $(ECO_SOURCES) unchanged"; \
	else \
		rm -rf $(ECO_SOURCES) && mv $(ECO_SOURCES).new $(ECO_SOURCES) && echo "eco-sources: $(ECO_SOURCES) written"; \
	fi
