# Low-power build of stepping B at revision 1: B's and ECO 1's sources with
# the memory clock gates, laid out whole from the RTL in A's floorplan

LP_PATCHES = $(B_PATCHES) $(ECO1_PATCHES) eco/lp-slice.patch
LP_FOLDERS = RTL_DIR=build/lp/src/rtl SLICE_BUILD=build/lp/slice TOP_BUILD=build/lp/top SLICE_ABSTRACT=build/lp/slice/abstract \
  TOP_SETTINGS=flow/top/lp.tcl

.PHONY: sources-lp place-slice-lp final-slice-lp

sources-lp:
	$(call patched_sources,build/lp/src,$(LP_PATCHES))

place-slice-lp: sources-lp
	$(MAKE) --no-print-directory place-slice $(LP_FOLDERS)

final-slice-lp: sources-lp
	$(MAKE) --no-print-directory final-slice $(LP_FOLDERS)

# The top is laid out whole from the RTL too, since its clock tree must meet
# the new slice's clock latency.
.PHONY: final-top-lp
final-top-lp: final-slice-lp
	$(MAKE) --no-print-directory final-top $(LP_FOLDERS)

# picture of the low-power slice, with the memory gates and the buffers
# behind them in red
.PHONY: pictures-lp
pictures-lp:
	sed -n '/^COMPONENTS/,/^END COMPONENTS/p' build/lp/slice/final.def \
	  | awk '$$3 ~ /^ICGx/ && $$2 ~ /u_ram\.u_gate/ || $$2 ~ /^memory_clock_/ {print $$2}' \
	  | sed 's/\\//g' > build/lp/slice/reports/memory_gates.txt
	test $$(wc -l < build/lp/slice/reports/memory_gates.txt) -eq 20
	$(PYTHON_EXE) scripts/eco_image.py --def build/lp/slice/final.def --lef $(ECO1_PICTURE_LEFS) \
	  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	  --marked build/lp/slice/reports/memory_gates.txt --out doc/images/slice-b-lp.png
