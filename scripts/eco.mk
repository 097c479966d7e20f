# Release 1.1 ECO: the patched copy of the RTL and testbench

ECO_WORK    = build/eco
ECO_SRC     = $(ECO_WORK)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch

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

# Release 1.2: its own patches on a copy of 1.1's patched sources
ECO12_WORK    = build/eco12
ECO12_SRC     = $(ECO12_WORK)/src
ECO12_PATCHES = eco/1.2/rtl.patch eco/1.2/tb.patch

$(ECO12_SRC)/.patched: $(ECO_SRC)/.patched $(ECO12_PATCHES)
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_WORK)
	cp -r $(ECO_SRC) $(ECO12_SRC)
	rm -f $(ECO12_SRC)/.patched
	for patch in $(ECO12_PATCHES); do \
	  echo "applying $$patch"; patch --no-backup-if-mismatch -s -d $(ECO12_SRC) -p1 < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco12-src
eco12-src: $(ECO12_SRC)/.patched

# The patch netlist as Tcl lists for the edit
$(abspath $(ECO_WORK))/patch/patch_cells.tcl: $(abspath $(ECO_WORK))/patch/fpn_eco_clipped.v scripts/eco/patch_netlist.py
	python3 scripts/eco/patch_netlist.py $< $@

# Hold margin of the ECO's repair, in ps: the routed stage's (flow/config.mk)
ECO_HOLD_MARGIN ?= 5

# Placement pictures of the ECO's layout: plain for the README, and with the
# ECO's cells (red) and the spare cells (blue) marked for the run record
PICTURE_LEFS = $(foreach flavour,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
               --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
ECO_MARKS = --mark spare_=blue --mark eco1_=red --mark u_clip_count.=red --mark u_stream_in.e1_=red \
            --mark u_correction.e2_frame=red --mark u_correction.e2_close=red --mark u_correction.e3_clip=red \
            --mark u_correction.e3_frame=red --mark u_correction.e4_=red

.PHONY: eco-pictures
eco-pictures:
	python3 scripts/layout_picture.py $(ECO_RESULTS)/6_final.def $(ECO_WORK)/layout.png $(PICTURE_LEFS) --width 640
	python3 scripts/layout_picture.py $(ECO_RESULTS)/6_final.def $(ECO_WORK)/layout_eco.png $(PICTURE_LEFS) \
	  --width 1000 $(ECO_MARKS)

# Pictures of release 1.2: the placement, and the register file's area with
# the used spares (yellow), the other spares (blue) and the new wires (red)
.PHONY: eco12-pictures
eco12-pictures:
	awk 'NR > 1 {print $$3}' $(ECO12_RESULTS)/eco_spares.txt > $(ECO12_WORK)/used_spares.txt
	python3 scripts/layout_picture.py $(ECO12_RESULTS)/6_final.def $(ECO12_WORK)/layout.png $(PICTURE_LEFS) --width 640
	python3 scripts/layout_picture.py $(ECO12_RESULTS)/6_final.def $(ECO12_WORK)/layout_eco.png $(PICTURE_LEFS) \
	  --width 600 --window 100,0,215,200 --mark spare_=blue --cells $(ECO12_WORK)/used_spares.txt=yellow \
	  --nets $(ECO12_RESULTS)/eco_nets.txt=red
