# the installed tool: the engine and the driver in bin/, what the rounds read under share/doily-pdn
install_share = $(PREFIX)/share/doily-pdn
install_flow := $(sort $(wildcard flow/*.tcl flow/*.py)) flow/slot.sh

.PHONY: install
install: $(ENGINE_BINARY)
	test -n "$(PREFIX)" || { echo "make install needs PREFIX=DIR"; exit 1; }
	rm -rf $(install_share)
	mkdir -p $(PREFIX)/bin $(install_share)/flow $(install_share)/grid $(install_share)/rules
	install -m 755 $(ENGINE_BINARY) $(PREFIX)/bin/doily
	install -m 755 bin/doily-flow $(PREFIX)/bin/doily-flow
	install -m 644 $(filter-out flow/slot.sh,$(install_flow)) $(install_share)/flow/
	install -m 755 flow/slot.sh $(install_share)/flow/
	install -m 644 grid/*.tcl $(install_share)/grid/
	install -m 644 engine/rules/* $(install_share)/rules/
	$(PREFIX)/bin/doily-flow --version

# the driver's checks on small written configurations, with the reduced block's start as the database
.PHONY: test-driver
test-driver: $(ENGINE_BINARY)
	DOILY_ENGINE=$(abspath $(ENGINE_BINARY)) tclsh tests/flow/driver_tests.tcl $(CURDIR)/build/test-driver
