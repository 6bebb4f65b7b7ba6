# Register port held while the core is in reset: the released RTL's patched copy

PORT_BUILD ?= build/$(FLOW_TOP)_port
port_sources = $(PORT_BUILD)/src
port_files = $(port_sources)/rtl/files.f

# Patch a copy of the released RTL
# The file list of the copy names its files from the repository root, as
# the released one does.
$(port_files): rtl/files.f $(wildcard rtl/*.sv) eco/port/rtl.patch
	rm -rf $(port_sources)/rtl
	mkdir -p $(port_sources)
	cp -r rtl $(port_sources)/rtl
	patch -s -p1 -d $(port_sources) < eco/port/rtl.patch
	sed -i 's#^rtl/#$(port_sources)/rtl/#' $@

.PHONY: port-sources
port-sources: $(port_files)
