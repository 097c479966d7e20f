# Release 1.1 ECO: the patched copy of the RTL and testbench
#
#   make eco-src      rtl/ and tb/ copied to build/eco/src with eco/*.patch applied

ECO_WORK    = build/eco
ECO_SRC     = $(ECO_WORK)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/*.f rtl/models/*.v tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch --no-backup-if-mismatch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/.patched

# The patch netlist as Tcl lists for the edit
$(abspath $(ECO_WORK))/patch/patch_cells.tcl: $(abspath $(ECO_WORK))/patch/fpn_eco_clipped.v scripts/eco/patch_netlist.py
	python3 scripts/eco/patch_netlist.py $< $@

# Hold margin of the ECO's repair, in ps: the routed stage's (flow/config.mk)
ECO_HOLD_MARGIN ?= 5
